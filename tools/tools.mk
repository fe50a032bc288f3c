# ============================================================================
# tools.mk
# Command lines of the synthesis, layout, simulation and equivalence tools
# ============================================================================

THREADS ?= 8

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Synthesis and its equivalence reference run at one fixed thread count,
# whatever THREADS the layout stages are given. The count is part of the
# synthesis stamp, because tools.mk is one of its inputs.
SYNTH_VT      ?= R L
SYNTH_THREADS := 4
SYNTHESIZE      = SYNTH_THREADS=$(SYNTH_THREADS) gatesyn tools/synth.tcl
SYNTH_REFERENCE = gatesyn ref --top $(DESIGN) --names slang --threads $(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------

# Layout runs at one thread count whatever THREADS is, because the placer
# and the router give other results at another count.
LAYOUT_THREADS  := 8
PLACE_AND_ROUTE = laypnr -exit -no_splash -threads $(LAYOUT_THREADS)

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
# Netlist runs take the cell models without their specify blocks, one
# thread a run. The power runs start every register of the cell models at a
# random value, and write activity for the DUT over a window in ps.
SIMULATE_NETLIST             = $(SIMULATOR) --top nisyros_mac_tb -nospecify --threads 1 -initreg random:1
SIMULATE_NETLIST_RESET_CHECK = $(SIMULATOR) --top reset_xcheck_tb -nospecify --threads 1
activity_window = --activity $(1) --activity-scope nisyros_mac_tb.dut --activity-from $(2) -timeout $(3) \
  --status $(1).status --status-ended

# A run stopped by the time limit exits 1, so its status file must show
# that the limit stopped it. It names the last time step before the limit.
activity_window_ended = grep -qx 'timeout [0-9]*' $(1).status

# A whole run, from time 0 to its $finish, as the sign-off power check takes
# it. The status file then names the time step of the finish.
activity_run = --activity $(1) --activity-scope nisyros_mac_tb.dut --activity-from 0 \
  --status $(1).status --status-ended
activity_run_finished = grep -qx 'finish [0-9]*' $(1).status

# Writes an option file in which the instances listed in $(1), one a line,
# start at random values, and all other registers at X. The simulator
# expands $$NAME in option files, so each dollar of a name is escaped.
random_start_file = sed -e 's/\$$/\\$$/g' -e 's/^/--two-state-scope reset_xcheck_tb.dut./' $(1) > $(2)
random_start      = -f $(1) --two-state=random:$(2)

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
