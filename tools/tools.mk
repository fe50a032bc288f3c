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

# An object query in the constraints that matches nothing, or a command left
# with nothing to act on, is only a warning of the timer, so the stage log is
# searched for those warnings.
UNMATCHED_CONSTRAINT = 'WARNING STA-[0-9]+\] .*(not found|names nothing|does nothing|there is no clock)'
find_unmatched = grep -E $(UNMATCHED_CONSTRAINT) $(1)
check_unmatched = ! $(call find_unmatched,$(1))

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# Poppy compiles and runs in one call, in four states, with registers and
# memories starting at X. It exits 1 on $error or a failed assertion only, so
# the bench's verdict line is read as well.
SIMULATOR            = poppy sim
SIMULATE             = $(SIMULATOR) --top nisyros_mac_tb
SIMULATE_RESET_CHECK = $(SIMULATOR) --top reset_xcheck_tb

# A netlist runs from X with the cell models' timing blocks left out
SIMULATE_SCAN_SHIFT  = $(SIMULATOR) --top scan_shift_tb -nospecify --threads 4

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

EQUIVALENCE = eqcheck --config
EQUIVALENCE_JOB_SYNTHESIS = tools/eqcheck_synthesis.yaml
EQUIVALENCE_JOB_LAYOUT    = tools/eqcheck_layout.yaml

# ----------------------------------------------------------------------------
# Layout hooks
# ----------------------------------------------------------------------------

export LAYOUT_HOOKS := tools/layout_hooks.tcl
