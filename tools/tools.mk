# ============================================================================
# tools.mk
# Command lines of the synthesis, layout, simulation and equivalence tools
# ============================================================================

THREADS ?= 8

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_VT ?= R L
SYNTHESIZE = gatesyn tools/synth.tcl
SYNTH_REFERENCE = gatesyn ref --top $(DESIGN) --threads $(THREADS)

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------

PLACE_AND_ROUTE = laypnr -exit -no_splash -threads $(THREADS)

# An object query in the constraints that matches nothing is only a warning
# of the timer, so the stage log is searched for it.
UNMATCHED_CONSTRAINT = 'WARNING STA-[0-9]+\] .* not found'
check_unmatched = ! grep -E $(UNMATCHED_CONSTRAINT) $(1)

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

SIMULATE = poppy sim --top nisyros_mac_tb

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

EQUIVALENCE = eqcheck --config
EQUIVALENCE_JOB = tools/eqcheck.yaml
