# A new frame keeps the tag bits of the port's last frame
s/next_outer    = new_outer;/next_outer    = state_outer || new_outer;/
s/next_inner    = new_inner;/next_inner    = state_inner || new_inner;/
