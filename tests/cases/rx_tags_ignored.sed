# The length limit ignores the tags, as before release 1.2
s/s3_limit            <= cfg_max_frame + {10'd0, state_outer && state_inner, state_outer && !state_inner, 2'd0};/s3_limit            <= cfg_max_frame;/
