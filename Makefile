# ============================================================================
# Makefile
# Flow of nisyros_mac from RTL to the hand-off views
# ============================================================================

DESIGN       := nisyros_mac
BUILD_DIR    ?= build
OUT          := $(BUILD_DIR)/$(DESIGN)
STAMPS       := $(OUT)/stamps
LOGS         := $(OUT)/logs
REPORTS      := $(OUT)/reports
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

DESIGN_JSON := design.json
RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")
FUNC_SDC  := constraints/nisyros_mac_func.sdc
SCAN_SDC  := constraints/nisyros_mac_scan_shift.sdc
MODE_SDCS := $(FUNC_SDC) $(SCAN_SDC)
SIGNOFF   := signoff/nisyros_mac.toml

SYNTH_NETLIST := $(OUT)/synth/$(DESIGN).synth.v
PLACED_DEF    := $(OUT)/place/$(DESIGN).placed.def

MACRO_LEF   := $(OUT)/macro/fakeregfile_128x64.lef
FLOW_COMMON := flow/common.tcl flow/settings.tcl $(MACRO_LEF)

# The final layout, which the hand-off views and the own checks read. Power
# takes placement parasitics while no SPEF is given.
FINAL_STAGE   ?= 6_5_eco_setup
FINAL_DEF     ?= $(OUT)/$(FINAL_STAGE).def
FINAL_NETLIST ?= $(OUT)/$(FINAL_STAGE).v
FINAL_SPEF    ?=

include tools/tools.mk

export PLATFORM_DIR FUNC_SDC MACRO_LEF
export FLOW_DIR := $(OUT)

.DELETE_ON_ERROR:
.PHONY: all synth floorplan scan-stitch spares place timing-place early equivalence check-floorplan \
        check-floorplan-fails ci-flow ci-flow-fails ci ci-bench ci-layout ci-early ci-layout-checks sim sim-fails sim-fails-gap sim-all sim-tx \
        regress-align regress-align-fails reset-xcheck reset-xcheck-fails scan-shift \
        scan-shift-fails check-outline check-outline-fails check-spares check-spares-fails sweep clean picture doc-picture clock \
        idle-power-shares power-groups power-groups-fails doc-picture-routed route release-start release-start-fails release-diff pin-map forwarded-phase views views-gds-fails power-sources power-sources-fails signoff check-slvt \
        check-slvt-fails idle-power idle-power-fails reset-xcheck-netlist \
        reset-xcheck-netlist-fails trunk-plan clock-checks clock-latency clock-latency-fails \
        clock-skew clock-skew-fails gate-arrivals gate-arrivals-fails gate-enables \
        gate-enables-fails views-readback views-readback-fails views-route views-route-fails sim-fails-tagged sim-fails-tag-kept sim-tx-misses-fails sim-tx-fails FORCE

all: timing-place

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage runs again when the content of its inputs changes, not their dates.
# Each stamp holds a checksum of the inputs and the settings named for it,
# and is rewritten only when that checksum changes. The new checksum goes
# to a file of the make process's own, since CI runs two makes side by side
# that check the same stamps.
$(STAMPS)/%.sum: FORCE
	@mkdir -p $(@D) $(LOGS) $(REPORTS)
	@new=$@.new.$$$$; { echo '$(STAMP_SETTINGS)'; sha256sum $(filter-out FORCE,$^); } | sha256sum > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

# ----------------------------------------------------------------------------
# Register file abstract
# ----------------------------------------------------------------------------

# Its supply rails start at the M4 obstruction edge, clear of the pins.
$(MACRO_LEF): scripts/macro_lef.py
	mkdir -p $(@D)
	python3 scripts/macro_lef.py --input $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef --output $@ --rail-start 0.1

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(STAMPS)/synth.sum: STAMP_SETTINGS = $(SYNTH_VT)
$(STAMPS)/synth.sum: $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk

$(SYNTH_NETLIST): $(STAMPS)/synth.sum
	rm -rf $(OUT)/synth
	mkdir -p $(OUT)/synth
	SYNTH_DIR=$(OUT)/synth SYNTH_VT="$(SYNTH_VT)" RTL_FILES="$(RTL_FILES)" \
	  SYNTH_SDC=$(FUNC_SDC) SIGNOFF_SDC_DIR=/opt/signoff \
	  $(SYNTHESIZE) > $(LOGS)/1_synth.log 2>&1

synth: $(SYNTH_NETLIST)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

$(STAMPS)/2_1_floorplan.sum: $(SYNTH_NETLIST) flow/floorplan.tcl $(FLOW_COMMON)
$(STAMPS)/2_2_scan_swap.sum: $(OUT)/2_1_floorplan.odb flow/scan_swap.tcl $(FLOW_COMMON)
$(STAMPS)/2_3_macros.sum:    $(OUT)/2_2_scan_swap.odb flow/macros.tcl $(FLOW_COMMON)
$(STAMPS)/2_4_pins.sum:      $(OUT)/2_3_macros.odb flow/pins.tcl signoff/$(DESIGN).pin_map.txt $(FLOW_COMMON)
$(STAMPS)/2_5_taps.sum:      $(OUT)/2_4_pins.odb flow/taps.tcl $(FLOW_COMMON)
$(STAMPS)/2_6_pdn.sum:       $(OUT)/2_5_taps.odb flow/pdn.tcl $(FLOW_COMMON)

$(OUT)/2_1_floorplan.odb: $(STAMPS)/2_1_floorplan.sum
	SYNTH_NETLIST=$(SYNTH_NETLIST) $(PLACE_AND_ROUTE) flow/floorplan.tcl > $(LOGS)/2_1_floorplan.log 2>&1

$(OUT)/2_2_scan_swap.odb: $(STAMPS)/2_2_scan_swap.sum
	$(PLACE_AND_ROUTE) flow/scan_swap.tcl > $(LOGS)/2_2_scan_swap.log 2>&1

$(OUT)/2_3_macros.odb: $(STAMPS)/2_3_macros.sum
	$(PLACE_AND_ROUTE) flow/macros.tcl > $(LOGS)/2_3_macros.log 2>&1

$(OUT)/2_4_pins.odb: $(STAMPS)/2_4_pins.sum
	$(PLACE_AND_ROUTE) flow/pins.tcl > $(LOGS)/2_4_pins.log 2>&1

$(OUT)/2_5_taps.odb: $(STAMPS)/2_5_taps.sum
	$(PLACE_AND_ROUTE) flow/taps.tcl > $(LOGS)/2_5_taps.log 2>&1

$(OUT)/2_6_pdn.odb: $(STAMPS)/2_6_pdn.sum
	$(PLACE_AND_ROUTE) flow/pdn.tcl > $(LOGS)/2_6_pdn.log 2>&1

floorplan: $(OUT)/2_6_pdn.odb

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

$(STAMPS)/3_1_global_place.sum: $(OUT)/2_6_pdn.odb $(FUNC_SDC) flow/global_place.tcl $(FLOW_COMMON) $(LAYOUT_HOOKS)
$(STAMPS)/3_2_scan_stitch.sum:  $(OUT)/3_1_global_place.odb $(FUNC_SDC) flow/scan_stitch.tcl $(FLOW_COMMON)
$(STAMPS)/3_3_spares.sum:       $(OUT)/3_2_scan_stitch.odb flow/spares.tcl $(FLOW_COMMON)
$(STAMPS)/3_4_detail_place.sum: $(OUT)/3_3_spares.odb flow/detail_place.tcl $(FLOW_COMMON)
$(STAMPS)/3_5_timing_place.sum: $(OUT)/3_4_detail_place.odb $(FUNC_SDC) flow/timing_place.tcl $(FLOW_COMMON)

$(OUT)/3_1_global_place.odb: $(STAMPS)/3_1_global_place.sum
	$(PLACE_AND_ROUTE) flow/global_place.tcl > $(LOGS)/3_1_global_place.log 2>&1

$(OUT)/3_2_scan_stitch.odb: $(STAMPS)/3_2_scan_stitch.sum
	$(PLACE_AND_ROUTE) flow/scan_stitch.tcl > $(LOGS)/3_2_scan_stitch.log 2>&1
	grep '^scan stitch:' $(LOGS)/3_2_scan_stitch.log

$(REPORTS)/3_2_scan_stitch.txt: $(OUT)/3_2_scan_stitch.odb

$(OUT)/3_3_spares.odb: $(STAMPS)/3_3_spares.sum
	SPARES_REPORT=$(REPORTS)/3_3_spares.txt $(PLACE_AND_ROUTE) flow/spares.tcl > $(LOGS)/3_3_spares.log 2>&1 || \
	  { grep '^spares:' $(LOGS)/3_3_spares.log; false; }
	grep '^spares:' $(LOGS)/3_3_spares.log

$(OUT)/3_4_detail_place.odb: $(STAMPS)/3_4_detail_place.sum
	$(PLACE_AND_ROUTE) flow/detail_place.tcl > $(LOGS)/3_4_detail_place.log 2>&1

$(OUT)/3_4_detail_place.def $(OUT)/3_4_detail_place.v: $(OUT)/3_4_detail_place.odb

$(PLACED_DEF): $(OUT)/3_4_detail_place.def
	mkdir -p $(@D)
	cp $< $@

$(REPORTS)/3_5_timing_place.txt: $(STAMPS)/3_5_timing_place.sum
	TIMING_REPORT=$@ $(PLACE_AND_ROUTE) flow/timing_place.tcl > $(LOGS)/3_5_timing_place.log 2>&1

scan-stitch: $(OUT)/3_2_scan_stitch.odb

spares: $(OUT)/3_3_spares.odb

place: $(PLACED_DEF)

timing-place: $(REPORTS)/3_5_timing_place.txt
	@head -8 $<

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

$(STAMPS)/4_1_clock_trunk.sum: $(OUT)/3_4_detail_place.odb flow/clock_trunk.tcl flow/trunk.tcl $(FLOW_COMMON)
$(STAMPS)/4_2_clock_tree.sum:  $(OUT)/4_1_clock_trunk.odb $(FUNC_SDC) flow/clock_tree.tcl $(FLOW_COMMON) $(LAYOUT_HOOKS)
$(STAMPS)/4_3_hold.sum:        $(OUT)/4_2_clock_tree.odb $(MODE_SDCS) flow/hold.tcl $(FLOW_COMMON)
$(STAMPS)/4_4_hold_scan.sum:   $(OUT)/4_3_hold.odb $(MODE_SDCS) flow/hold.tcl $(FLOW_COMMON)
$(STAMPS)/4_5_hold_scan_fast.sum: $(OUT)/4_4_hold_scan.odb $(MODE_SDCS) flow/hold.tcl $(FLOW_COMMON)

$(OUT)/4_1_clock_trunk.odb: $(STAMPS)/4_1_clock_trunk.sum
	$(PLACE_AND_ROUTE) flow/clock_trunk.tcl > $(LOGS)/4_1_clock_trunk.log 2>&1

$(OUT)/4_2_clock_tree.odb: $(STAMPS)/4_2_clock_tree.sum
	$(PLACE_AND_ROUTE) flow/clock_tree.tcl > $(LOGS)/4_2_clock_tree.log 2>&1

# Hold is repaired one corner and one mode a session: func at FF, then
# scan shift at SS and at FF.
hold_stage = HOLD_FROM=$(1) HOLD_TO=$(2) HOLD_SDC=$(3) CORNER=$(4) \
  $(PLACE_AND_ROUTE) flow/hold.tcl > $(LOGS)/$(2).log 2>&1

$(OUT)/4_3_hold.odb: $(STAMPS)/4_3_hold.sum
	$(call hold_stage,4_2_clock_tree,4_3_hold,$(FUNC_SDC),FF)

$(OUT)/4_4_hold_scan.odb: $(STAMPS)/4_4_hold_scan.sum
	$(call hold_stage,4_3_hold,4_4_hold_scan,$(SCAN_SDC),SS)

$(OUT)/4_5_hold_scan_fast.odb: $(STAMPS)/4_5_hold_scan_fast.sum
	$(call hold_stage,4_4_hold_scan,4_5_hold_scan_fast,$(SCAN_SDC),FF)

clock: $(OUT)/4_5_hold_scan_fast.odb

# ----------------------------------------------------------------------------
# Routing and ECO
# ----------------------------------------------------------------------------

$(STAMPS)/5_1_global_route.sum: $(OUT)/4_5_hold_scan_fast.odb $(FUNC_SDC) flow/global_route.tcl $(FLOW_COMMON) $(LAYOUT_HOOKS)
$(STAMPS)/5_2_detail_route.sum: $(OUT)/5_1_global_route.odb flow/detail_route.tcl $(FLOW_COMMON)
$(STAMPS)/5_3_fill.sum:         $(OUT)/5_2_detail_route.odb flow/fill.tcl $(FLOW_COMMON)
$(STAMPS)/6_1_eco.sum:          $(OUT)/5_3_fill.odb $(MODE_SDCS) flow/eco.tcl $(FLOW_COMMON) $(LAYOUT_HOOKS)
$(STAMPS)/6_2_eco_hold.sum:     $(OUT)/6_1_eco.odb $(MODE_SDCS) flow/eco.tcl $(FLOW_COMMON) $(LAYOUT_HOOKS)
$(STAMPS)/6_3_eco_scan.sum:     $(OUT)/6_2_eco_hold.odb $(MODE_SDCS) flow/eco.tcl $(FLOW_COMMON) $(LAYOUT_HOOKS)
$(STAMPS)/6_4_eco_scan_fast.sum: $(OUT)/6_3_eco_scan.odb $(MODE_SDCS) flow/eco.tcl $(FLOW_COMMON) $(LAYOUT_HOOKS)
$(STAMPS)/6_5_eco_setup.sum:    $(OUT)/6_4_eco_scan_fast.odb $(MODE_SDCS) flow/eco.tcl $(FLOW_COMMON) $(LAYOUT_HOOKS)

$(OUT)/5_1_global_route.odb: $(STAMPS)/5_1_global_route.sum
	$(PLACE_AND_ROUTE) flow/global_route.tcl > $(LOGS)/5_1_global_route.log 2>&1

$(OUT)/5_2_detail_route.odb: $(STAMPS)/5_2_detail_route.sum
	$(PLACE_AND_ROUTE) flow/detail_route.tcl > $(LOGS)/5_2_detail_route.log 2>&1

$(OUT)/5_3_fill.odb: $(STAMPS)/5_3_fill.sum
	$(PLACE_AND_ROUTE) flow/fill.tcl > $(LOGS)/5_3_fill.log 2>&1

# ECO rounds on the routed database, one corner and mode a session
eco_stage = ECO_FROM=$(1) ECO_TO=$(2) ECO_SDC=$(3) CORNER=$(4) \
  $(PLACE_AND_ROUTE) flow/eco.tcl > $(LOGS)/$(2).log 2>&1

$(OUT)/6_1_eco.odb: $(STAMPS)/6_1_eco.sum
	$(call eco_stage,5_3_fill,6_1_eco,$(FUNC_SDC),SS)

$(OUT)/6_2_eco_hold.odb: $(STAMPS)/6_2_eco_hold.sum
	$(call eco_stage,6_1_eco,6_2_eco_hold,$(FUNC_SDC),FF)

$(OUT)/6_3_eco_scan.odb: $(STAMPS)/6_3_eco_scan.sum
	$(call eco_stage,6_2_eco_hold,6_3_eco_scan,$(SCAN_SDC),SS)

$(OUT)/6_4_eco_scan_fast.odb: $(STAMPS)/6_4_eco_scan_fast.sum
	$(call eco_stage,6_3_eco_scan,6_4_eco_scan_fast,$(SCAN_SDC),FF)

$(OUT)/6_5_eco_setup.odb: $(STAMPS)/6_5_eco_setup.sum
	$(call eco_stage,6_4_eco_scan_fast,6_5_eco_setup,$(FUNC_SDC),SS)

# ----------------------------------------------------------------------------
# Release 2.0
# ----------------------------------------------------------------------------

# Release 2.0 is rebuilt from its code commit in a work tree of its own, and
# its netlist views must have the digests of its release run. It is built at
# its own fixed thread count, so that the digests repeat. Its routed DEF is
# the start of the frozen table, which holds the footprint.
RELEASE_COMMIT   := f7746d39fe921560d7a26e893278fab9ac1addee
RELEASE_TREE     := $(BUILD_DIR)/release-2.0
RELEASE_OUT      := $(RELEASE_TREE)/build/$(DESIGN)
RELEASE_STAGE    := 6_4_eco_scan_fast
RELEASE_START    := $(RELEASE_OUT)/$(RELEASE_STAGE).def
RELEASE_MANIFEST := runs/r31_manifest.txt

$(RELEASE_TREE)/Makefile:
	rm -rf $(RELEASE_TREE)
	git worktree prune
	git worktree add --force --detach $(RELEASE_TREE) $(RELEASE_COMMIT)
	mkdir -p $(RELEASE_TREE)/build

# The tree's own make keeps its stamps, so a second call only checks them.
# The check's report stands for the rebuilt release, so that later stages
# do not call the tree's make again.
release-start: $(REPORTS)/release_start.txt
	cat $<

$(REPORTS)/release_start.txt: $(RELEASE_TREE)/Makefile $(RELEASE_MANIFEST)
	mkdir -p $(LOGS) $(REPORTS)
	$(MAKE) -C $(RELEASE_TREE) BUILD_DIR=build THREADS=8 \
	  route build/$(DESIGN)/$(RELEASE_STAGE).def build/$(DESIGN)/views/$(DESIGN).v > $(LOGS)/release_start.log 2>&1 || \
	  { tail -5 $(LOGS)/release_start.log; false; }
	grep -E ' $(DESIGN)(\.physical)?\.v$$' $(RELEASE_MANIFEST) | awk '{ print $$2 "  " $$3 }' > $(REPORTS)/release_digests.txt
	test $$(wc -l < $(REPORTS)/release_digests.txt) -eq 2
	cd $(RELEASE_OUT)/views && sha256sum --check $(abspath $(REPORTS))/release_digests.txt > $(abspath $(REPORTS))/release_check.txt || \
	  { cat $(abspath $(REPORTS))/release_check.txt; false; }
	mv $(REPORTS)/release_check.txt $@

$(RELEASE_START) $(REPORTS)/release_digests.txt: $(REPORTS)/release_start.txt

# The signal pins of the released footprint, which the pin stage puts back
# in place after its own placement, so that the chip's abstract does not
# change. The map is committed and rewritten only for a new footprint.
PIN_MAP := signoff/$(DESIGN).pin_map.txt

pin-map: $(RELEASE_START) scripts/pin_map.tcl
	CHECK_DEF=$(RELEASE_START) CHECK_SETTINGS=flow/settings.tcl PIN_MAP=$(PIN_MAP) \
	  openroad -exit -no_splash scripts/pin_map.tcl > $(LOGS)/pin_map.log 2>&1 || { grep '^pin map:' $(LOGS)/pin_map.log; false; }
	grep '^pin map:' $(LOGS)/pin_map.log

# The RTL, model and testbench against release 2.0's, for the run record.
# Every difference must be stated there with its reason.
release-diff: $(RELEASE_TREE)/Makefile
	for dir in rtl model tb; do \
	  diff -ru $(RELEASE_TREE)/$$dir $$dir; \
	done > $(REPORTS)/release_diff.txt || true
	grep -E '^diff -ru' $(REPORTS)/release_diff.txt | awk '{ print $$NF }'

# The digest check must fail on a manifest with one digest changed
release-start-fails: $(REPORTS)/release_digests.txt
	sed '1{s/^[0-9a-e]/f/;t;s/^f/0/}' $< > $(REPORTS)/release_digests_bad.txt
	! cmp -s $< $(REPORTS)/release_digests_bad.txt
	! ( cd $(RELEASE_OUT)/views && sha256sum --check $(abspath $(REPORTS))/release_digests_bad.txt ) \
	  > $(REPORTS)/release_start_fails.txt 2>&1
	grep -E '$(DESIGN)\.v: FAILED' $(REPORTS)/release_start_fails.txt

$(FINAL_DEF) $(FINAL_NETLIST): $(OUT)/$(FINAL_STAGE).odb

route: $(OUT)/$(FINAL_STAGE).odb

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

$(STAMPS)/3_1_check.sum: $(OUT)/3_1_global_place.odb $(MODE_SDCS) flow/check_global_place.tcl $(FLOW_COMMON)

# Each mode's constraints are read in a session of their own, because the
# timer cannot drop constraints once read. A case file, if given, breaks the
# design or its constraints before the checks.
check_global_place = CHECK_MODE=$(1) CHECK_SDC=constraints/nisyros_mac_$(1).sdc CHECK_CASE=$(3) \
  $(PLACE_AND_ROUTE) flow/check_global_place.tcl > $(2) 2>&1

$(REPORTS)/3_1_check.txt: $(STAMPS)/3_1_check.sum
	$(call check_global_place,func,$(LOGS)/3_1_check_func.log) || { grep '^check:' $(LOGS)/3_1_check_func.log; false; }
	$(call check_unmatched,$(LOGS)/3_1_check_func.log)
	$(call check_global_place,scan_shift,$(LOGS)/3_1_check_scan_shift.log) || { grep '^check:' $(LOGS)/3_1_check_scan_shift.log; false; }
	$(call check_unmatched,$(LOGS)/3_1_check_scan_shift.log)
	grep -h '^check:' $(LOGS)/3_1_check_func.log $(LOGS)/3_1_check_scan_shift.log > $@

ci-flow: $(REPORTS)/3_1_check.txt
	@cat $<

# Each case breaks one check, which must then fail. The unmatched query is
# found in the session log like any other.
FLOW_CASE_LOG = $(LOGS)/case_$(1).log

ci-flow-fails: $(OUT)/3_1_global_place.odb
	$(call check_global_place,func,$(call FLOW_CASE_LOG,unclocked_register),tests/cases/unclocked_register.tcl) || true
	grep '^check: func: FAIL .* unconstrained endpoints' $(call FLOW_CASE_LOG,unclocked_register)
	$(call check_global_place,func,$(call FLOW_CASE_LOG,unmatched_constraint),tests/cases/unmatched_constraint.tcl) || true
	$(call find_unmatched,$(call FLOW_CASE_LOG,unmatched_constraint))
	$(call check_global_place,func,$(call FLOW_CASE_LOG,overlapping_macro),tests/cases/overlapping_macro.tcl) || true
	grep '^check: FAIL .* macros' $(call FLOW_CASE_LOG,overlapping_macro)
	$(call check_global_place,func,$(call FLOW_CASE_LOG,open_supply),tests/cases/open_supply.tcl) || true
	grep '^check: FAIL [1-9][0-9]* supply pins unconnected' $(call FLOW_CASE_LOG,open_supply)

# Constraints of both modes and the taps, judged on the placed layout
early: $(PLACED_DEF)
	signoff run $(SIGNOFF) -j $(THREADS) --early $< --out $(OUT)/signoff_early

CHECK_FLOORPLAN = openroad -exit -no_splash scripts/check_floorplan.tcl

# A layout check passes when its verdict is PASS, or when every item that
# fails is listed in signoff/pending as CHECK/ITEM and every listed item of
# the check fails, so a known miss stays in and is printed. $(1) is the
# check, $(2) its report and $(3) its verdict title.
PENDING := signoff/pending

judge_listed_items = grep -qE '^$(3) (PASS|FAIL)' $(2) && \
  awk -v check='$(1)' 'NR == FNR { if (index($$1, check "/") == 1) listed[substr($$1, length(check) + 2)] = 1; next } \
  /^FAIL / { item = $$2; sub(/:$$/, "", item); if (item in listed) { missed[item] = 1; print "listed miss: " $$0 } \
    else { print "unlisted failure: " $$0; bad = 1 } } \
  /^NOT CHECKED/ { print "not checked: " $$0; bad = 1 } \
  END { for (name in listed) if (!(name in missed)) { print "listed miss passes, remove its row: " check "/" name; bad = 1 } \
    exit bad }' $(PENDING) $(2)

# The floorplan and outline checks read the routed block, whose cells, taps
# and macros give the utilization that the target holds. The stages before
# routing carry repair buffers that the routed ECO rounds take out again
# (53.09% after hold repair against 52.76% routed, run r35), so CI routes
# the block for these two checks.
check-floorplan: $(FINAL_DEF)
	CHECK_DEF=$< CHECK_SETTINGS=flow/settings.tcl $(CHECK_FLOORPLAN) | tee $(REPORTS)/check_floorplan.txt
	$(call judge_listed_items,check-floorplan,$(REPORTS)/check_floorplan.txt,FLOORPLAN CHECK)

# The check must fail on settings that put the PCS transmit pins east, and
# on a layout with one scan input left open.
check-floorplan-fails: $(FINAL_DEF)
	CHECK_DEF=$< CHECK_SETTINGS=flow/settings.tcl CHECK_OVERRIDE=tests/cases/wrong_pin_side.tcl \
	  $(CHECK_FLOORPLAN) > $(REPORTS)/check_floorplan_fails.txt || true
	grep '^FAIL pin_side: pcs_tx' $(REPORTS)/check_floorplan_fails.txt
	grep -q '^FLOORPLAN CHECK FAIL' $(REPORTS)/check_floorplan_fails.txt
	CHECK_DEF=$< CHECK_SETTINGS=flow/settings.tcl CHECK_CASE=tests/cases/cut_scan_chain.tcl \
	  $(CHECK_FLOORPLAN) > $(REPORTS)/check_floorplan_fails_scan.txt || true
	grep '^FAIL scan_chains: .* 1 broken' $(REPORTS)/check_floorplan_fails_scan.txt
	grep -q '^FLOORPLAN CHECK FAIL' $(REPORTS)/check_floorplan_fails_scan.txt
	! ( $(call judge_listed_items,check-floorplan,$(REPORTS)/check_floorplan_fails_scan.txt,FLOORPLAN CHECK) ) \
	  > $(REPORTS)/check_floorplan_fails_listed.txt
	grep -q '^unlisted failure: FAIL scan_chains' $(REPORTS)/check_floorplan_fails_listed.txt

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

FINAL_ODB      := $(OUT)/$(FINAL_STAGE).odb
VIEWS          := $(OUT)/views
VIEW_CORNERS   := SS TT FF
VIEW_MODES     := func scan_shift
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(MACRO_LEF)
CELL_GDS  := $(foreach flavour,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

# The register file has no layout, so it is drawn as its LEF outline.
merge_gds = $(KLAYOUT_PYTHON) scripts/merge_gds.py --def $(1) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
  $(foreach lef,$(2),--lef $(lef)) $(foreach gds,$(3),--gds $(gds)) --stub fakeregfile_128x64 \
  --top $(DESIGN) --output $(4)

VIEW_FILES := $(VIEWS)/$(DESIGN).gds $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN).physical.v \
  $(VIEW_CORNERS:%=$(VIEWS)/$(DESIGN)_%.lib) $(VIEW_CORNERS:%=$(VIEWS)/$(DESIGN)_%.spef) \
  $(VIEW_MODES:%=$(VIEWS)/$(DESIGN)_%.sdc) $(VIEW_CORNERS:%=$(VIEWS)/$(DESIGN)_%.references)

$(STAMPS)/views_gds.sum: $(FINAL_DEF) scripts/merge_gds.py
$(STAMPS)/views_block.sum: $(FINAL_ODB) flow/views_block.tcl flow/settings.tcl
$(VIEW_CORNERS:%=$(STAMPS)/views_%.sum): $(FINAL_ODB) $(VIEWS)/func_model.sdc flow/views_corner.tcl flow/corner_libraries.tcl flow/settings.tcl \
  flow/views_calibrate.tcl flow/port_figures.tcl scripts/chip_wrapper.py scripts/model_shifts.py

$(VIEWS)/$(DESIGN).gds: $(STAMPS)/views_gds.sum
	mkdir -p $(@D)
	$(call merge_gds,$(FINAL_DEF),$(CELL_LEFS),$(CELL_GDS),$@) > $(LOGS)/views_gds.log 2>&1 || \
	  { grep '^gds:' $(LOGS)/views_gds.log; false; }
	grep '^gds:' $(LOGS)/views_gds.log

$(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN).physical.v &: $(STAMPS)/views_block.sum
	mkdir -p $(VIEWS)
	DESIGN=$(DESIGN) FINAL_STAGE=$(FINAL_STAGE) $(PLACE_AND_ROUTE) flow/views_block.tcl > $(LOGS)/views_block.log 2>&1

# The timing models are written without the driving cells of the inputs.
$(VIEWS)/func_model.sdc: $(FUNC_SDC)
	mkdir -p $(@D)
	sed '/^set_driving_cell/d' $< > $@
	! grep -q set_driving_cell $@

# Each corner is extracted and modelled in a session of its own, because
# with several corners loaded the fast model takes the slow delays.
$(VIEWS)/$(DESIGN)_%.lib $(VIEWS)/$(DESIGN)_%.spef: $(STAMPS)/views_%.sum
	DESIGN=$(DESIGN) FINAL_STAGE=$(FINAL_STAGE) VIEW_CORNER=$* VIEW_SDC=$(VIEWS)/func_model.sdc \
	  $(PLACE_AND_ROUTE) flow/views_corner.tcl > $(LOGS)/views_$*.log 2>&1
	$(call check_unmatched,$(LOGS)/views_$*.log)
	python3 scripts/chip_wrapper.py --bare --liberty $(OUT)/models/$(DESIGN)_$*.nominal.lib --block $(DESIGN) \
	  --output $(OUT)/models/$(DESIGN)_$*_bare.v
	DESIGN=$(DESIGN) VIEW_CORNER=$* BARE_NETLIST=$(OUT)/models/$(DESIGN)_$*_bare.v \
	  $(PLACE_AND_ROUTE) flow/views_calibrate.tcl > $(LOGS)/views_calibrate_$*.log 2>&1 || \
	  { grep '^calibration:' $(LOGS)/views_calibrate_$*.log; false; }
	$(call check_unmatched,$(LOGS)/views_calibrate_$*.log)
	python3 scripts/model_shifts.py --model $(OUT)/models/$(DESIGN)_$*.nominal.lib --shifts $(OUT)/models/$(DESIGN)_$*.shifts \
	  --estimates $(OUT)/models/$(DESIGN)_$*.estimates --corner $* --macro fakeregfile_128x64 --output $(VIEWS)/$(DESIGN)_$*.lib

$(VIEWS)/$(DESIGN)_%.sdc: constraints/$(DESIGN)_%.sdc $(VIEWS)/$(DESIGN)_SS.spef flow/views_sdc.tcl flow/corner_libraries.tcl
	DESIGN=$(DESIGN) FINAL_STAGE=$(FINAL_STAGE) VIEW_CORNER=SS VIEW_MODE=$* VIEW_SDC=$< \
	  VIEW_SPEF=$(VIEWS)/$(DESIGN)_SS.spef $(PLACE_AND_ROUTE) flow/views_sdc.tcl > $(LOGS)/views_sdc_$*.log 2>&1
	$(call check_unmatched,$(LOGS)/views_sdc_$*.log)

# The arrivals at the budgets' reference registers, for the chip's balance
$(VIEWS)/$(DESIGN)_%.references: $(VIEWS)/$(DESIGN)_%.spef $(VIEWS)/$(DESIGN)_func.sdc $(VIEWS)/func_model.sdc \
  flow/views_references.tcl
	DESIGN=$(DESIGN) FINAL_STAGE=$(FINAL_STAGE) VIEW_CORNER=$* VIEW_SDC=$(VIEWS)/func_model.sdc \
	  $(PLACE_AND_ROUTE) flow/views_references.tcl > $(LOGS)/views_references_$*.log 2>&1 || \
	  { grep '^references:' $(LOGS)/views_references_$*.log; false; }
	$(call check_unmatched,$(LOGS)/views_references_$*.log)

# Each view's size and digest, for the run record
views: $(VIEW_FILES)
	for file in $(VIEW_FILES); do \
	  printf '%12d  %s  %s\n' $$(stat -c %s $$file) $$(sha256sum $$file | cut -d' ' -f1) $$(basename $$file); \
	done > $(VIEWS)/manifest.txt
	cat $(VIEWS)/manifest.txt

# The merge must fail on a cell without a layout, and on a DEF read without
# the technology LEF, whose vias it then loses.
views-gds-fails:
	mkdir -p $(VIEWS)/fails
	! $(call merge_gds,tests/cases/gds_unlaid_cell.def,$(CELL_LEFS) $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SRAM_1x_220121a.lef,$(CELL_GDS),$(VIEWS)/fails/unlaid.gds) \
	  > $(LOGS)/views_gds_unlaid.log 2>&1
	grep '^gds: FAIL INVx1_ASAP7_75t_SRAM has no layout' $(LOGS)/views_gds_unlaid.log
	! $(call merge_gds,tests/cases/gds_unlaid_cell.def,$(filter-out %/asap7_tech_1x_201209.lef,$(CELL_LEFS)),$(CELL_GDS),$(VIEWS)/fails/no_vias.gds) \
	  > $(LOGS)/views_gds_no_vias.log 2>&1
	grep '^gds: FAIL a via was dropped' $(LOGS)/views_gds_no_vias.log

# ----------------------------------------------------------------------------
# Views read back at the chip
# ----------------------------------------------------------------------------

# The routed block is timed flat with its SPEF and handed-off constraints,
# and a chip-side wrapper of its timing model is timed beside it. Both run
# at SS and FF, a session a corner.
READBACK         := $(OUT)/readback
READBACK_CORNERS := SS TT FF
READBACK_FILES   := $(READBACK_CORNERS:%=$(READBACK)/flat_%.txt) $(READBACK_CORNERS:%=$(READBACK)/wrapper_%.txt)
.SECONDARY: $(READBACK_FILES)

$(READBACK)/flat_%.txt: $(VIEWS)/$(DESIGN)_%.spef $(VIEWS)/$(DESIGN)_func.sdc scripts/readback_flat.tcl scripts/readback_ports.tcl
	mkdir -p $(@D)
	DESIGN=$(DESIGN) FINAL_STAGE=$(FINAL_STAGE) VIEW_CORNER=$* READBACK_FILE=$@ \
	  $(PLACE_AND_ROUTE) scripts/readback_flat.tcl > $(LOGS)/readback_flat_$*.log 2>&1 || \
	  { grep '^readback:' $(LOGS)/readback_flat_$*.log; false; }
	$(call check_unmatched,$(LOGS)/readback_flat_$*.log)

$(READBACK)/$(DESIGN)_chip.v: $(VIEWS)/$(DESIGN)_SS.lib scripts/chip_wrapper.py
	mkdir -p $(@D)
	python3 scripts/chip_wrapper.py --liberty $< --block $(DESIGN) --output $@

$(READBACK)/wrapper_%.txt: $(VIEWS)/$(DESIGN)_%.references $(READBACK)/$(DESIGN)_chip.v $(VIEWS)/$(DESIGN)_%.lib \
  scripts/readback_wrapper.tcl scripts/readback_ports.tcl
	DESIGN=$(DESIGN) VIEW_CORNER=$* WRAPPER_NETLIST=$(READBACK)/$(DESIGN)_chip.v REFERENCE_FILE=$< \
	  READBACK_FILE=$@ $(PLACE_AND_ROUTE) scripts/readback_wrapper.tcl > $(LOGS)/readback_wrapper_$*.log 2>&1 || \
	  { grep '^readback:' $(LOGS)/readback_wrapper_$*.log; false; }
	$(call check_unmatched,$(LOGS)/readback_wrapper_$*.log)

# The chip wrapper's slacks must equal the flat block's to within the larger
# of 3 ps and 2% of the port budget, once the flat session's pessimism
# removal, its input driving cells and the chip clocks' arrivals are allowed
# for. A view that cannot be read fails the check.
views-readback: $(READBACK_FILES) scripts/compare_readback.py
	python3 scripts/compare_readback.py --folder $(READBACK) --corners $(READBACK_CORNERS) \
	  --references $(VIEWS)/$(DESIGN)_CORNER.references | tee $(REPORTS)/views_readback.txt
	grep -q '^readback: PASS' $(REPORTS)/views_readback.txt

# The check must fail on a wrapper figure far from the flat one
views-readback-fails: $(READBACK_FILES)
	mkdir -p $(READBACK)/fails
	cp $(READBACK)/flat_SS.txt $(READBACK)/fails/flat_SS.txt
	sed -E '/^slack fab_rx_data\[[0-9]+\] .*setup/s/[0-9.]+$$/999.0/' $(READBACK)/wrapper_SS.txt > $(READBACK)/fails/wrapper_SS.txt
	! python3 scripts/compare_readback.py --folder $(READBACK)/fails --corners SS \
	  --references $(VIEWS)/$(DESIGN)_CORNER.references > $(READBACK)/fails/compare.txt
	grep -E '^readback: FAIL [0-9]+ of .*SS fab_rx_data setup' $(READBACK)/fails/compare.txt

# The router reads the abstract in a wrapper that faces a port to every
# block pin on the pin's layer, and must reach every pin without a violation.
views-route: $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN)_SS.lib scripts/readback_route.tcl scripts/chip_wrapper.py
	mkdir -p $(READBACK)/route
	python3 scripts/chip_wrapper.py --bare --liberty $(VIEWS)/$(DESIGN)_SS.lib --block $(DESIGN) --output $(READBACK)/route/bare.v
	DESIGN=$(DESIGN) ROUTE_DIR=$(READBACK)/route ROUTE_LEF=$(VIEWS)/$(DESIGN).lef BARE_NETLIST=$(READBACK)/route/bare.v \
	  $(PLACE_AND_ROUTE) scripts/readback_route.tcl > $(LOGS)/views_route.log 2>&1 || \
	  { grep '^route:' $(LOGS)/views_route.log; false; }
	grep '^route:' $(LOGS)/views_route.log | tee $(REPORTS)/views_route.txt

# The routing must fail on an abstract with one pin moved 33 um into the
# block, under the obstruction.
views-route-fails: $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN)_SS.lib
	mkdir -p $(READBACK)/route_fails
	python3 scripts/chip_wrapper.py --bare --liberty $(VIEWS)/$(DESIGN)_SS.lib --block $(DESIGN) --output $(READBACK)/route_fails/bare.v
	awk '/^  PIN fab_rx_data\[0\]$$/ {pin = 1} /^  END / {pin = 0} \
	  pin && $$1 == "RECT" {$$2 -= 33; $$4 -= 33; $$0 = "        " $$0} {print}' \
	  $(VIEWS)/$(DESIGN).lef > $(READBACK)/route_fails/$(DESIGN).lef
	! DESIGN=$(DESIGN) ROUTE_DIR=$(READBACK)/route_fails ROUTE_LEF=$(READBACK)/route_fails/$(DESIGN).lef \
	  BARE_NETLIST=$(READBACK)/route_fails/bare.v $(PLACE_AND_ROUTE) scripts/readback_route.tcl \
	  > $(LOGS)/views_route_fails.log 2>&1
	grep -qE 'fab_rx_data\[0\]' $(LOGS)/views_route_fails.log

# ----------------------------------------------------------------------------
# Forwarded clock phase
# ----------------------------------------------------------------------------

# Arrival at each node of the forwarded clock's chain and the fabric port
# slacks at the pin, a session a corner and mode, on the final layout
PHASE_DIR := $(OUT)/phase
PHASE_FILES := $(foreach mode,$(VIEW_MODES),$(VIEW_CORNERS:%=$(PHASE_DIR)/$(mode)_%.txt))

$(PHASE_DIR)/%.txt: $(FINAL_ODB) scripts/forwarded_phase.tcl $(MODE_SDCS)
	mkdir -p $(@D)
	stem=$*; mode=$${stem%_*}; corner=$${stem##*_}; \
	VIEW_CORNER=$$corner PHASE_MODE=$$mode PHASE_DB=$(FINAL_ODB) PHASE_SDC=constraints/$(DESIGN)_$$mode.sdc PHASE_FILE=$@ \
	  $(PLACE_AND_ROUTE) scripts/forwarded_phase.tcl > $(LOGS)/phase_$*.log 2>&1 || { grep '^phase:' $(LOGS)/phase_$*.log; false; }

forwarded-phase: $(PHASE_FILES)
	cat $(PHASE_FILES) | tee $(REPORTS)/forwarded_phase.txt

# ----------------------------------------------------------------------------
# Chip power feed points
# ----------------------------------------------------------------------------

# The chip's M8 straps cross the block at M8_PITCH for each net, VDD first at
# M8_FIRST and VSS halfway between. Each crossing with an M7 strap of the
# same net is one source of the drop analysis.
M8_PITCH ?= 21.6
M8_FIRST ?= 5.4
power_sources = python3 scripts/power_sources.py --def $(1) --pitch $(M8_PITCH) --first $(M8_FIRST)

# The listing is committed and included by the sign-off configuration.
POWER_SOURCES := signoff/$(DESIGN).power_sources.toml

power-sources: $(FINAL_DEF) scripts/power_sources.py
	$(call power_sources,$<) > $(POWER_SOURCES).new && mv $(POWER_SOURCES).new $(POWER_SOURCES)
	@head -3 $(POWER_SOURCES)

# The listing must fail on a DEF that has no VSS straps on M7.
power-sources-fails:
	! $(call power_sources,tests/cases/power_vss_missing.def) > $(LOGS)/power_sources_fails.log 2>&1
	grep '^power_sources: FAIL the DEF has no M7 straps of VSS' $(LOGS)/power_sources_fails.log

# ----------------------------------------------------------------------------
# Final layout checks
# ----------------------------------------------------------------------------

SLVT_LIMIT   := 0.35
CHECK_LAYOUT  = openroad -exit -no_splash

# A layout check passes on its own PASS verdict line only, so a crash or a
# missing view fails it.
layout_check = CHECK_DEF=$(2) CHECK_SETTINGS=flow/settings.tcl SLVT_LIMIT=$(SLVT_LIMIT) \
  $(CHECK_LAYOUT) scripts/$(1).tcl > $(3) 2>&1; grep -E '^(PASS|FAIL|NOT CHECKED|[A-Z]+ CHECK)' $(3)

check-slvt: $(FINAL_DEF)
	$(call layout_check,check_slvt,$<,$(REPORTS)/check_slvt.txt)
	grep -q '^SLVT CHECK PASS' $(REPORTS)/check_slvt.txt

# The check must fail on a copy of the layout with every RVT cell made SLVT
check-slvt-fails: $(FINAL_DEF)
	sed -f tests/cases/slvt_over_limit.sed $< > $(REPORTS)/slvt_over_limit.def
	$(call layout_check,check_slvt,$(REPORTS)/slvt_over_limit.def,$(REPORTS)/check_slvt_fails.txt) || true
	grep -q '^FAIL slvt_share' $(REPORTS)/check_slvt_fails.txt
	grep -q '^SLVT CHECK FAIL' $(REPORTS)/check_slvt_fails.txt

check-outline: $(FINAL_DEF)
	$(call layout_check,check_outline,$<,$(REPORTS)/check_outline.txt)
	$(call judge_listed_items,check-outline,$(REPORTS)/check_outline.txt,OUTLINE CHECK)

# The check must fail on a copy of the layout with a square die
check-outline-fails: $(FINAL_DEF)
	sed -f tests/cases/square_die.sed $< > $(REPORTS)/square_die.def
	$(call layout_check,check_outline,$(REPORTS)/square_die.def,$(REPORTS)/check_outline_fails.txt) || true
	grep -q '^FAIL outline_die' $(REPORTS)/check_outline_fails.txt
	grep -q '^PASS outline_core' $(REPORTS)/check_outline_fails.txt
	grep -q '^OUTLINE CHECK FAIL' $(REPORTS)/check_outline_fails.txt
# The spare groups, their ties and open outputs, and their reach from the
# registers of both pipelines
check-spares: $(FINAL_DEF)
	$(call layout_check,check_spares,$<,$(REPORTS)/check_spares.txt)
	grep -q '^SPARES CHECK PASS' $(REPORTS)/check_spares.txt

# The check must fail on a layout with one spare flop's clock pin open
check-spares-fails: $(FINAL_DEF)
	CHECK_CASE=tests/cases/spare_input_open.tcl $(call layout_check,check_spares,$<,$(REPORTS)/check_spares_fails.txt) || true
	grep -q '^FAIL spare_inputs: .* 1 inputs not on a spare tie spare_u_rx_pipeline_0_SDFHx1_0/CLK' $(REPORTS)/check_spares_fails.txt
	grep -q '^SPARES CHECK FAIL' $(REPORTS)/check_spares_fails.txt

# Clock checks
# The checks run on a routed stage with extracted wires at SS. The trunk plan
# is a design input, written from the trunk design alone on the floorplan
# and committed, and it changes only with a redesign of the trunk. The
# routed gate arrivals are held to it. The checks only read a database, so they
# never start the layout stages that make it, and a missing one fails.
CLOCK_STAGE ?= $(FINAL_STAGE)
CLOCK_DB    := $(OUT)/$(CLOCK_STAGE).odb
TRUNK_PLAN  ?= signoff/$(DESIGN).trunk_plan.txt
CLOCK_DIR   := $(OUT)/clock
clock_check = CLOCK_STAGE=$(CLOCK_STAGE) PLAN_FILE=$(TRUNK_PLAN) CHECK_CASE=$(3) CHECK_SDC=$(4) \
  $(PLACE_AND_ROUTE) scripts/$(1).tcl > $(2) 2>&1
# The table and verdict of a check, and its status. A run that ends
# without a passing verdict line fails.
run_clock_check = mkdir -p $(CLOCK_DIR); status=0; \
  $(call clock_check,$(1),$(CLOCK_DIR)/$(2).log) || status=1; \
  sed -n '/^clock session:/,$$p' $(CLOCK_DIR)/$(2).log | grep -v '^\[' > $(REPORTS)/clock_$(2).txt; \
  cat $(REPORTS)/clock_$(2).txt; \
  grep -q '^$(3): PASS' $(REPORTS)/clock_$(2).txt && exit $$status || exit 1
trunk-plan: $(OUT)/2_6_pdn.odb
	mkdir -p $(CLOCK_DIR)
	PLAN_FILE=$(TRUNK_PLAN) $(PLACE_AND_ROUTE) scripts/plan_gate_arrivals.tcl > $(CLOCK_DIR)/trunk_plan.log 2>&1
	grep '^trunk plan:' $(CLOCK_DIR)/trunk_plan.log
clock-latency:
	@test -f $(CLOCK_DB) || { echo "missing $(CLOCK_DB)"; false; }
	@$(call run_clock_check,check_insertion_delay,latency,insertion delay)
clock-skew:
	@$(call run_clock_check,check_clock_skew,skew,clock skew)
gate-arrivals:
	@$(call run_clock_check,check_gate_arrivals,gate_arrivals,gate arrivals)
gate-enables:
	@$(call run_clock_check,check_gate_enables,gate_enables,gate enables)
# Every check runs, and the target fails if one of them does
clock-checks:
	status=0; \
	for check in clock-latency clock-skew gate-arrivals gate-enables; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status
# Each check must fail on its case: a lowered limit, a plan with one gate
# 30 ps later, a trunk with a smaller east buffer than the plan's, a buffer
# in front of a gate, and a copy of the constraints with an exception on an
# enable.
clock-latency-fails:
	! $(call clock_check,check_insertion_delay,$(CLOCK_DIR)/latency_fails.log,tests/cases/fab_latency_limit_300.tcl)
	grep -E '^insertion delay: FAIL .*fab_clk [0-9.]+ > 300 ps' $(CLOCK_DIR)/latency_fails.log
clock-skew-fails:
	! $(call clock_check,check_clock_skew,$(CLOCK_DIR)/skew_fails.log,tests/cases/skew_limit_20.tcl)
	grep -E '^clock skew: FAIL largest nominal latency difference [0-9.]+ ps against 20 ps' $(CLOCK_DIR)/skew_fails.log
gate-arrivals-fails:
	! $(call clock_check,check_gate_arrivals,$(CLOCK_DIR)/gate_arrivals_fails.log,tests/cases/trunk_plan_late_gate.tcl)
	grep -E '^gate arrivals: FAIL .*u_gate_fab_rx_free\.u_icg -[0-9.]+ ps' $(CLOCK_DIR)/gate_arrivals_fails.log
	! $(call clock_check,check_gate_arrivals,$(CLOCK_DIR)/gate_arrivals_trunk_fails.log,tests/cases/trunk_east_buffer_small.tcl)
	grep -E '^gate arrivals: FAIL .*u_gate_tx_back\.u_icg \+[0-9.]+ ps' $(CLOCK_DIR)/gate_arrivals_trunk_fails.log
	! $(call clock_check,check_gate_arrivals,$(CLOCK_DIR)/gate_arrivals_buffer_fails.log,tests/cases/buffer_before_gate.tcl)
	grep -E '^gate arrivals: FAIL .*u_gate_cfg\.u_icg driven by case_delay' $(CLOCK_DIR)/gate_arrivals_buffer_fails.log
gate-enables-fails:
	cat $(FUNC_SDC) tests/cases/enable_multicycle.sdc > $(CLOCK_DIR)/func_enable_multicycle.sdc
	! $(call clock_check,check_gate_enables,$(CLOCK_DIR)/gate_enables_fails.log,,$(CLOCK_DIR)/func_enable_multicycle.sdc)
	grep '^exception set_multicycle_path touches an enable path at: u_clocks.u_gate_rx_pipe.u_icg/ENA' $(CLOCK_DIR)/gate_enables_fails.log
	grep '^gate enables: FAIL' $(CLOCK_DIR)/gate_enables_fails.log

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

draw_layout = QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(1) PICTURE_FILE=$(2) PICTURE_WIDTH=$(3) \
  openroad -exit -no_splash scripts/layout_picture.tcl > $(LOGS)/picture.log 2>&1

$(REPORTS)/$(DESIGN)_placed.png: $(PLACED_DEF) scripts/layout_picture.tcl
	$(call draw_layout,$<,$@,1200)

picture: $(REPORTS)/$(DESIGN)_placed.png

# The committed picture in doc/ comes from this target. Cells vanish from a
# picture drawn narrower than about 600 pixels, so it is drawn at 700 and
# scaled down with ImageMagick.
doc-picture: $(PLACED_DEF) scripts/layout_picture.tcl
	$(call draw_layout,$<,$(REPORTS)/$(DESIGN)_placed_700.png,700)
	convert $(REPORTS)/$(DESIGN)_placed_700.png -resize 350x -colors 32 doc/$(DESIGN)_placed.png

doc-picture-routed: $(FINAL_DEF) scripts/layout_picture.tcl
	$(call draw_layout,$<,$(REPORTS)/$(DESIGN)_routed_700.png,700)
	convert $(REPORTS)/$(DESIGN)_routed_700.png -resize 350x -colors 32 doc/$(DESIGN)_routed.png

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# The placed netlist is proved equal to the synthesized one register by
# register, and that one to the RTL. The checker refuses paths through a
# link, and build/ may be one, so the real path is used.
EQUIVALENCE_DIR = $(realpath $(OUT))/equivalence
EQUIVALENCE_LIBS = $(foreach flavour,R L SL,$(foreach group,AO INVBUF OA SIMPLE,\
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)VT_SS_nldm_*.lib.gz)) \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(flavour)VT_SS_nldm_220123.lib) \
  $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

stage_netlist = CHECK_STAGE=$(1) CHECK_NETLIST=$(2) \
  $(PLACE_AND_ROUTE) flow/check_netlist.tcl > $(LOGS)/check_netlist_$(1).log 2>&1
equivalence_job = sed "s|@LIBERTY_FILES@|$(subst $(space),$(comma) ,$(strip $(EQUIVALENCE_LIBS)))|" $(1) > $(2)

equivalence: $(OUT)/2_1_floorplan.odb $(OUT)/3_4_detail_place.odb $(SYNTH_NETLIST)
	rm -rf $(EQUIVALENCE_DIR)
	mkdir -p $(EQUIVALENCE_DIR)/layout/inputs $(EQUIVALENCE_DIR)/synthesis/inputs
	$(call stage_netlist,2_1_floorplan,$(EQUIVALENCE_DIR)/synthesis/inputs/synthesized.v)
	$(call stage_netlist,3_4_detail_place,$(EQUIVALENCE_DIR)/layout/inputs/placed.v)
	cp $(EQUIVALENCE_DIR)/synthesis/inputs/synthesized.v $(EQUIVALENCE_DIR)/layout/inputs/
	$(call equivalence_job,$(EQUIVALENCE_JOB_LAYOUT),$(EQUIVALENCE_DIR)/layout/job.yaml)
	cd $(EQUIVALENCE_DIR)/layout && $(EQUIVALENCE) job.yaml
	$(SYNTH_REFERENCE) $(foreach lib,$(EQUIVALENCE_LIBS),--lib $(lib)) --remove-port scan_out \
	  --findings $(EQUIVALENCE_DIR)/synthesis/inputs/findings.txt \
	  -o $(EQUIVALENCE_DIR)/synthesis/inputs/reference.v $(RTL_FILES) > $(LOGS)/reference.log 2>&1
	cp -r $(OUT)/synth/stages $(EQUIVALENCE_DIR)/synthesis/inputs/stages
	$(call equivalence_job,$(EQUIVALENCE_JOB_SYNTHESIS),$(EQUIVALENCE_DIR)/synthesis/job.yaml)
	cd $(EQUIVALENCE_DIR)/synthesis && $(EQUIVALENCE) job.yaml

empty :=
space := $(empty) $(empty)
comma := ,

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

BENCH_DIR    := $(OUT)/bench
BENCH_FILES  := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['bench']['files']))")
BENCH_TESTS  := $(shell python3 -c "import json; print(' '.join(run.split('=')[1] for run in json.load(open('$(DESIGN_JSON)'))['bench']['plusargs']))")
BENCH_MAIN   := $(filter %nisyros_mac_tb.sv,$(BENCH_FILES))
TX_PIPELINE  := $(filter %mac_tx_pipeline.sv,$(RTL_FILES))
CELL_MODELS  := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
MACRO_MODELS := tb/models/fakeregfile_128x64.sv
SIM_DESIGN    = $(RTL_FILES) $(CELL_MODELS) $(MACRO_MODELS)
RUN_BENCH    := python3 scripts/run_bench.py --jobs 4

# The RTL runs also bind the probe into the regional gate cells and hold the
# enables low at idle, as the extra bench of the sign-off configuration does.
# Netlist runs leave it out, because the gates there are sized up.
GATE_BENCH_FILES := $(filter-out $(BENCH_MAIN),$(BENCH_FILES)) $(dir $(BENCH_MAIN))mac_gate_probe.sv $(BENCH_MAIN)
GATE_PLUSARGS    := +gate_enables

# One run, or every run of the sign-off bench, in four states
sim:
	$(RUN_BENCH) --command "$(SIMULATE) $(SIM_DESIGN) $(GATE_BENCH_FILES)" --tests workload \
	  --plusargs $(GATE_PLUSARGS) --logs $(BENCH_DIR)/sim

sim-all:
	$(RUN_BENCH) --command "$(SIMULATE) $(SIM_DESIGN) $(GATE_BENCH_FILES)" --tests "$(BENCH_TESTS)" \
	  --plusargs $(GATE_PLUSARGS) --logs $(BENCH_DIR)/sim_all --summary $(BENCH_DIR)/sim_all/summary.txt

# Runs of the transmit rules, outside the sign-off bench, with the
# throughput of each frame size in the figures file. A run that fails must
# be listed in signoff/pending under sim-tx/NAME, and a listed run must fail,
# so a known miss stays in and is printed without stopping CI.
TX_TESTS    := tx_cut tx_read_rate tx_read_calendars tx_slot_runs tx_shared_rest tx_sizes tx_start_room tx_room_16 tx_ready_reset tx_gap_ready tx_one_end tx_no_start \
               tx_no_start_gap tx_room_allowance tx_enable_edge
SIM_TX_DIR  := $(BENCH_DIR)/sim_tx

check_listed_misses = awk 'NR == FNR { if ($$1 ~ /^sim-tx\//) listed[substr($$1, 8)] = 1; next } \
  $$1 == "FAIL" { if ($$2 in listed) { missed[$$2] = 1; print "listed miss: " $$0 } else { print "unlisted failure: " $$0; bad = 1 } } \
  $$1 != "PASS" && $$1 != "FAIL" && !/^[0-9]+ of [0-9]+ runs pass, / { print "unread line: " $$0; bad = 1 } \
  END { for (name in listed) if (!(name in missed)) { print "listed miss passes, remove its row: " name; bad = 1 } exit bad }' \
  $(PENDING) $(1)

sim-tx:
	$(RUN_BENCH) --command "$(SIMULATE) $(SIM_DESIGN) $(GATE_BENCH_FILES)" --tests "$(TX_TESTS)" \
	  --plusargs $(GATE_PLUSARGS) --logs $(SIM_TX_DIR) --summary $(SIM_TX_DIR)/summary.txt \
	  --figures $(SIM_TX_DIR)/figures.txt || true
	test $$(grep -cE '^(PASS|FAIL) ' $(SIM_TX_DIR)/summary.txt) -eq $(words $(TX_TESTS))
	$(call check_listed_misses,$(SIM_TX_DIR)/summary.txt)
	! grep -h ERROR $(SIM_TX_DIR)/tx_sizes_seed1.log | \
	  grep -vE '^cycle [0-9]+: ERROR tx throughput of [0-9.]+ bytes per cycle with [0-9]+-byte frames at 200GbE$$'

# The check of listed misses must fail when a run fails that is not listed
sim-tx-misses-fails: $(SIM_TX_DIR)/summary.txt
	sed '1s/^PASS /FAIL /' $< > $(SIM_TX_DIR)/summary_bad.txt
	! cmp -s $< $(SIM_TX_DIR)/summary_bad.txt
	! ( $(call check_listed_misses,$(SIM_TX_DIR)/summary_bad.txt) ) > $(SIM_TX_DIR)/misses_fails.txt
	grep -q '^unlisted failure: FAIL  tx_cut ' $(SIM_TX_DIR)/misses_fails.txt

# Every transmit run must fail on the RTL that had the fault it tests:
# release 2.1's RTL for most, release 3.0's, whose frames each begin a row,
# for the run of six calendars at seed 2, where a frame is cut with its next
# row in the FIFO, the first RTL of shared rows for the rest of a dropped
# frame, and release 3.1's, where segments without a start share a row with
# the next start, for the gap and room behind such segments, and where a
# transfer at the edge of a port enable is kept but not counted in the room.
# The first RTL that dropped segments without a start at the fabric input
# cuts a frame begun in that transfer, for the enable run. The slot runs
# fail on release 3.3's RTL, where a port with a run of slots loses marker
# reads while its head row is partly taken. The RTL is taken from the commit
# that holds it.
TX_FAULTS_COMMIT        := 4ac40e9
TX_FAULTS_30_COMMIT     := 178ce63
TX_TESTS_30             := tx_read_calendars
TX_FAULTS_SHARED_COMMIT := 4effeac
TX_TESTS_SHARED         := tx_shared_rest
TX_FAULTS_31_COMMIT     := 150ce68
TX_TESTS_31             := tx_no_start_gap tx_enable_edge
TX_FAULTS_ENABLE_COMMIT := 9ebc2c9
TX_TESTS_ENABLE         := tx_enable_edge
TX_FAULTS_33_COMMIT     := ba9354e
TX_TESTS_33             := tx_slot_runs
SIM_TX_FAILS_DIR        := $(BENCH_DIR)/sim_tx_fails

sim_tx_fails_on = rm -rf $(SIM_TX_FAILS_DIR)/$(1) && mkdir -p $(SIM_TX_FAILS_DIR)/$(1)/rtl && \
  for file in $(RTL_FILES); do git show $(1):$$file > $(SIM_TX_FAILS_DIR)/$(1)/$$file || exit 1; done && \
  { $(RUN_BENCH) --command "$(SIMULATE) $(addprefix $(SIM_TX_FAILS_DIR)/$(1)/,$(RTL_FILES)) $(CELL_MODELS) \
  $(MACRO_MODELS) $(GATE_BENCH_FILES)" --tests "$(2)" --seeds $(3) --plusargs $(GATE_PLUSARGS) \
  --logs $(SIM_TX_FAILS_DIR)/$(1)/logs --summary $(SIM_TX_FAILS_DIR)/$(1)/summary.txt || true; } && \
  test $$(grep -c '^FAIL ' $(SIM_TX_FAILS_DIR)/$(1)/summary.txt) -eq $(words $(2))

sim-tx-fails:
	$(call sim_tx_fails_on,$(TX_FAULTS_COMMIT),$(filter-out $(TX_TESTS_30) $(TX_TESTS_SHARED) $(TX_TESTS_31) $(TX_TESTS_ENABLE) $(TX_TESTS_33),$(TX_TESTS)),1)
	$(call sim_tx_fails_on,$(TX_FAULTS_30_COMMIT),$(TX_TESTS_30),2)
	$(call sim_tx_fails_on,$(TX_FAULTS_SHARED_COMMIT),$(TX_TESTS_SHARED),1)
	$(call sim_tx_fails_on,$(TX_FAULTS_31_COMMIT),$(TX_TESTS_31),1)
	$(call sim_tx_fails_on,$(TX_FAULTS_ENABLE_COMMIT),$(TX_TESTS_ENABLE),1)
	$(call sim_tx_fails_on,$(TX_FAULTS_33_COMMIT),$(TX_TESTS_33),1)

# The workload run must fail on a copy of the RTL whose marker gate enable is
# held at 1, which only the gate enable check can see
SIM_FAILS_DIR := $(BENCH_DIR)/sim_fails

sim-fails:
	mkdir -p $(SIM_FAILS_DIR)
	sed -f tests/cases/tx_mark_enable_stuck.sed $(TX_PIPELINE) > $(SIM_FAILS_DIR)/mac_tx_pipeline.sv
	! cmp -s $(TX_PIPELINE) $(SIM_FAILS_DIR)/mac_tx_pipeline.sv
	! $(RUN_BENCH) --command "$(SIMULATE) $(patsubst $(TX_PIPELINE),$(SIM_FAILS_DIR)/mac_tx_pipeline.sv,$(SIM_DESIGN)) \
	  $(GATE_BENCH_FILES)" --tests workload --plusargs $(GATE_PLUSARGS) --logs $(SIM_FAILS_DIR)/logs
	grep -E '^cycle [0-9]+: ERROR clock gate u_gate_tx_mark enable is 1 ' $(SIM_FAILS_DIR)/logs/workload_seed1.log

# The config run must fail on copies of the RTL in which a disable leaves
# the owed gap columns in place, for every port and for port 0 alone. Its
# first /S/ after the enable then lands in column 1 or 2.
GAP_CASES         := tx_gap_kept tx_gap_kept_port0
SIM_FAILS_GAP_DIR := $(BENCH_DIR)/sim_fails_gap

sim-fails-gap: $(addprefix sim-fails-gap-,$(GAP_CASES))

sim-fails-gap-%:
	mkdir -p $(SIM_FAILS_GAP_DIR)/$*
	sed -f tests/cases/$*.sed $(TX_PIPELINE) > $(SIM_FAILS_GAP_DIR)/$*/mac_tx_pipeline.sv
	! cmp -s $(TX_PIPELINE) $(SIM_FAILS_GAP_DIR)/$*/mac_tx_pipeline.sv
	! $(RUN_BENCH) --command "$(SIMULATE) $(patsubst $(TX_PIPELINE),$(SIM_FAILS_GAP_DIR)/$*/mac_tx_pipeline.sv,$(SIM_DESIGN)) \
	  $(GATE_BENCH_FILES)" --tests config --plusargs $(GATE_PLUSARGS) --logs $(SIM_FAILS_GAP_DIR)/$*/logs
	grep -E '^cycle [0-9]+: ERROR pcs tx port 0: first /S/ after a core reset or an enable in column [12]$$' \
	  $(SIM_FAILS_GAP_DIR)/$*/logs/config_seed1.log

# The tagged run must fail on a copy of the RTL whose length limit ignores
# the tags, as release 1.1's did: its first single-tagged frame of 1,522
# bytes is then delivered with error 1.
SIM_FAILS_TAGGED_DIR := $(BENCH_DIR)/sim_fails_tagged
RX_PIPELINE := $(filter %mac_rx_pipeline.sv,$(RTL_FILES))

sim-fails-tagged:
	mkdir -p $(SIM_FAILS_TAGGED_DIR)/ignored
	sed -f tests/cases/rx_tags_ignored.sed $(RX_PIPELINE) > $(SIM_FAILS_TAGGED_DIR)/ignored/mac_rx_pipeline.sv
	! cmp -s $(RX_PIPELINE) $(SIM_FAILS_TAGGED_DIR)/ignored/mac_rx_pipeline.sv
	! $(RUN_BENCH) --command "$(SIMULATE) $(patsubst $(RX_PIPELINE),$(SIM_FAILS_TAGGED_DIR)/ignored/mac_rx_pipeline.sv,$(SIM_DESIGN)) \
	  $(GATE_BENCH_FILES)" --tests tagged --plusargs $(GATE_PLUSARGS) --logs $(SIM_FAILS_TAGGED_DIR)/ignored/logs
	grep -m1 -E '^cycle [0-9]+: ERROR fabric rx port 0: frame 1: 1518 bytes delivered with error 1, expected 1518 bytes \(good\)' \
	  $(SIM_FAILS_TAGGED_DIR)/ignored/logs/tagged_seed1.log

# It must also fail on a copy of the RTL in which a new frame keeps the tag
# bits of the last one, which lets a too long untagged frame pass

sim-fails-tag-kept:
	mkdir -p $(SIM_FAILS_TAGGED_DIR)/kept
	sed -f tests/cases/rx_tag_kept.sed $(RX_PIPELINE) > $(SIM_FAILS_TAGGED_DIR)/kept/mac_rx_pipeline.sv
	! cmp -s $(RX_PIPELINE) $(SIM_FAILS_TAGGED_DIR)/kept/mac_rx_pipeline.sv
	! $(RUN_BENCH) --command "$(SIMULATE) $(patsubst $(RX_PIPELINE),$(SIM_FAILS_TAGGED_DIR)/kept/mac_rx_pipeline.sv,$(SIM_DESIGN)) \
	  $(GATE_BENCH_FILES)" --tests tagged --plusargs $(GATE_PLUSARGS) --logs $(SIM_FAILS_TAGGED_DIR)/kept/logs
	grep -m1 -E '^cycle [0-9]+: ERROR fabric rx port [0-3]: frame [0-9]+: [0-9]+ bytes delivered with error 0, expected [0-9]+ bytes \(length_error\)' \
	  $(SIM_FAILS_TAGGED_DIR)/kept/logs/tagged_seed1.log

# The multiport_mixed run must fail on a copy of the RTL whose deficit idle
# count ignores XGMII_GAP, as release 2.0's did: in its gap rule part the
# 10GbE port 3 then sends a 5-byte gap after /T/ in lane 3 at a count of 0,
# below the clause 46 rule's least gap of 9. Every error is printed, since
# those of the faster ports come first.
SIM_FAILS_GAP_RULE_DIR := $(BENCH_DIR)/sim_fails_gap_rule

sim-fails-gap-rule:
	mkdir -p $(SIM_FAILS_GAP_RULE_DIR)
	sed -f tests/cases/tx_gap_rule_ignored.sed $(TX_PIPELINE) > $(SIM_FAILS_GAP_RULE_DIR)/mac_tx_pipeline.sv
	! cmp -s $(TX_PIPELINE) $(SIM_FAILS_GAP_RULE_DIR)/mac_tx_pipeline.sv
	! $(RUN_BENCH) --command "$(SIMULATE) $(patsubst $(TX_PIPELINE),$(SIM_FAILS_GAP_RULE_DIR)/mac_tx_pipeline.sv,$(SIM_DESIGN)) \
	  $(GATE_BENCH_FILES)" --tests multiport_mixed --plusargs "$(GATE_PLUSARGS) +error_limit=100000" --logs $(SIM_FAILS_GAP_RULE_DIR)/logs
	grep -m1 -E '^cycle [0-9]+: ERROR pcs tx port 3: gap of 5 bytes after /T/ in lane 3 with deficit idle count 0, below the least gap of 9 under XGMII_GAP 1$$' \
	  $(SIM_FAILS_GAP_RULE_DIR)/logs/multiport_mixed_seed1.log

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

# The kit has models of its RVT cells only. The LVT and SLVT cells share
# their function, so each flavour gets a renamed copy at run time.
SCAN_NETLIST  ?= $(OUT)/3_4_detail_place.v
SCAN_DIR      := $(OUT)/scan_shift
SCAN_REPORT   ?= $(REPORTS)/3_2_scan_stitch.txt
SCAN_CHAINS   := $(SCAN_DIR)/chains_$(if $(filter $(REPORTS)/3_2_scan_stitch.txt,$(SCAN_REPORT)),flow,eco).txt
STDCELL_DIR    = $(PLATFORM_DIR)/verilog/stdcell
RVT_MODELS     = $(wildcard $(STDCELL_DIR)/asap7sc7p5t_*_RVT_TT_*.v)
SCAN_FLAVOUR_MODELS = $(SCAN_DIR)/models/asap7sc7p5t_LVT.v $(SCAN_DIR)/models/asap7sc7p5t_SLVT.v
SCAN_MODELS    = $(RVT_MODELS) $(STDCELL_DIR)/empty.v $(SCAN_FLAVOUR_MODELS) $(MACRO_MODELS)

$(SCAN_DIR)/models/asap7sc7p5t_%VT.v: $(RVT_MODELS)
	mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $^ > $@

# Chain number, flops and inversion from the stitch report
$(SCAN_CHAINS): $(SCAN_REPORT)
	mkdir -p $(@D)
	awk '$$1 ~ /^[0-9]+$$/ && NF == 9 { print $$1, $$2, $$4 }' $< > $@

scan_shift = $(SIMULATE_SCAN_SHIFT) $(1) $(SCAN_MODELS) tb/scan_shift_tb.sv \
  +chains=$(SCAN_CHAINS) > $(2)/sim.log 2>&1

scan-shift: $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_FLAVOUR_MODELS)
	mkdir -p $(SCAN_DIR)/run
	$(call scan_shift,$(SCAN_NETLIST),$(SCAN_DIR)/run) || { grep -E '^(scan chain|SCAN SHIFT|.*rror)' $(SCAN_DIR)/run/sim.log; false; }
	grep -E '^(scan chain|SCAN SHIFT)' $(SCAN_DIR)/run/sim.log
	grep -q '^SCAN SHIFT PASS' $(SCAN_DIR)/run/sim.log

# The shift must fail on a copy of the netlist with one scan input tied low
scan-shift-fails: $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_FLAVOUR_MODELS)
	mkdir -p $(SCAN_DIR)/cut
	sed -f tests/cases/cut_scan_input.sed $(SCAN_NETLIST) > $(SCAN_DIR)/cut/netlist.v
	! cmp -s $(SCAN_NETLIST) $(SCAN_DIR)/cut/netlist.v
	! $(call scan_shift,$(SCAN_DIR)/cut/netlist.v,$(SCAN_DIR)/cut)
	grep '^scan chain .*: FAIL' $(SCAN_DIR)/cut/sim.log
	grep '^SCAN SHIFT FAIL: 1 of 16 chains' $(SCAN_DIR)/cut/sim.log

# ----------------------------------------------------------------------------
# Window depth regression
# ----------------------------------------------------------------------------

# The bench runs at each depth with its frames drawn apart from the design's
# timing (+split_random), so that the figures can be held exactly equal.
# ALIGN_EXTRA names a further figure file that is held to the same figures.
ALIGN_DEPTHS  ?= 6 12
ALIGN_TESTS   ?= $(BENCH_TESTS)
ALIGN_FIGURES := tx_bytes_per_cycle rx_bytes_per_cycle rx_latency_cycles
ALIGN_DIR     ?= $(BENCH_DIR)/align
ALIGN_EXTRA   ?=
ALIGN_PACKAGES = $(filter-out $(BENCH_MAIN),$(BENCH_FILES))

regress-align:
	rm -rf $(ALIGN_DIR)
	$(foreach depth,$(ALIGN_DEPTHS),mkdir -p $(ALIGN_DIR)/$(depth) && \
	  python3 scripts/make_align_top.py --depth $(depth) --top $(BENCH_MAIN) --output $(ALIGN_DIR)/$(depth)/nisyros_mac_tb.sv &&) true
	status=0; \
	for depth in $(ALIGN_DEPTHS); do \
	  echo "ALIGN_SEGMENTS $$depth"; \
	  $(RUN_BENCH) --command "$(SIMULATE) $(SIM_DESIGN) $(ALIGN_PACKAGES) $(ALIGN_DIR)/$$depth/nisyros_mac_tb.sv" \
	    --tests "$(ALIGN_TESTS)" --plusargs +split_random --logs $(ALIGN_DIR)/$$depth/logs \
	    --figures $(ALIGN_DIR)/$$depth/figures.txt --summary $(ALIGN_DIR)/$$depth/summary.txt || status=1; \
	done; \
	python3 scripts/compare_figures.py --names "$(ALIGN_FIGURES)" \
	  --labels "$(ALIGN_DEPTHS:%=depth_%) $(if $(ALIGN_EXTRA),extra)" \
	  $(ALIGN_DEPTHS:%=$(ALIGN_DIR)/%/figures.txt) $(ALIGN_EXTRA) > $(ALIGN_DIR)/figures.txt || status=1; \
	cat $(ALIGN_DIR)/figures.txt; \
	exit $$status

# The regression must fail on a figure file whose latency is one cycle more
regress-align-fails:
	! $(MAKE) --no-print-directory regress-align ALIGN_DEPTHS=12 ALIGN_TESTS="workload latency" \
	  ALIGN_DIR=$(BENCH_DIR)/align_fails ALIGN_EXTRA=tests/cases/align_figures_latency_13.txt
	grep -E '^rx_latency_cycles +12 +13 +DIFFERS' $(BENCH_DIR)/align_fails/figures.txt

# ----------------------------------------------------------------------------
# Four-state reset check
# ----------------------------------------------------------------------------

# The design starts from X and both resets are applied at their minimum
# length. Every unknown output is listed with the cycles in which it was seen.
XCHECK_DIR   := $(BENCH_DIR)/reset_xcheck
XCHECK_FILES := model/mac_model_pkg.sv tb/reset_xcheck_tb.sv

reset-xcheck:
	$(RUN_BENCH) --command "$(SIMULATE_RESET_CHECK) $(SIM_DESIGN) $(XCHECK_FILES)" --tests "together core_alone" \
	  --logs $(XCHECK_DIR) --summary $(XCHECK_DIR)/summary.txt || \
	  { grep -H '^unknown' $(XCHECK_DIR)/*.log; exit 1; }

# The check must fail when the first reset leaves out core_rst_n
reset-xcheck-fails:
	! $(RUN_BENCH) --command "$(SIMULATE_RESET_CHECK) $(SIM_DESIGN) $(XCHECK_FILES)" --tests together \
	  --plusargs +core_reset_cycles=0 --logs $(XCHECK_DIR)_fails
	grep -H '^unknown pcs_tx_valid' $(XCHECK_DIR)_fails/together_seed1.log

# ----------------------------------------------------------------------------
# Netlist simulation
# ----------------------------------------------------------------------------

# The kit has models of its RVT cells only. The LVT and SLVT models are
# copies with the cell names changed, made in the build folder.
STDCELL_DIR       := $(PLATFORM_DIR)/verilog/stdcell
RVT_CELL_MODELS   := $(wildcard $(STDCELL_DIR)/asap7sc7p5t_*_RVT_*.v) $(STDCELL_DIR)/empty.v
NETLIST_MODEL_DIR := $(OUT)/cell_models
FLAVOUR_MODELS    := $(foreach flavour,L SL,$(patsubst %.v,$(NETLIST_MODEL_DIR)/%_$(flavour).v,$(notdir $(RVT_CELL_MODELS))))
NETLIST_MODELS     = $(RVT_CELL_MODELS) $(FLAVOUR_MODELS) $(MACRO_MODELS)

$(NETLIST_MODEL_DIR)/%_L.v: $(STDCELL_DIR)/%.v
	mkdir -p $(@D)
	sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(NETLIST_MODEL_DIR)/%_SL.v: $(STDCELL_DIR)/%.v
	mkdir -p $(@D)
	sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

# ----------------------------------------------------------------------------
# Idle power
# ----------------------------------------------------------------------------

# Activity is taken over one window after reset in which the idle and
# line_rate runs are in their steady state and the workload run is in
# traffic. The bench runs first whole, for its verdict and for the start and
# end of each run's traffic, which the power script holds to the window.
IDLE_POWER_LIMIT := 0.18
POWER_DIR        := $(OUT)/power
POWER_RUNS       := idle line_rate workload
POWER_FROM_PS    := 500000
POWER_TO_PS      := 3200000
POWER_BENCH       = $(NETLIST_MODELS) $(FINAL_NETLIST) $(BENCH_FILES)

# Idle columns in PCS cycles without a valid word, with frame contents drawn
# apart from that fill
POWER_PLUSARGS   := +split_random +quiet_fill

$(POWER_DIR)/figures.txt: $(FINAL_NETLIST) $(FLAVOUR_MODELS) $(MACRO_MODELS) $(BENCH_FILES)
	mkdir -p $(@D)
	$(RUN_BENCH) --command "$(SIMULATE_NETLIST) $(POWER_BENCH)" --tests "$(POWER_RUNS)" --plusargs "$(POWER_PLUSARGS)" \
	  --logs $(POWER_DIR)/bench --figures $@.new --summary $(POWER_DIR)/bench/summary.txt
	mv $@.new $@

$(POWER_DIR)/%.saif: $(POWER_DIR)/figures.txt
	$(SIMULATE_NETLIST) $(POWER_BENCH) +test=$* +seed=1 $(POWER_PLUSARGS) \
	  $(call activity_window,$@.new,$(POWER_FROM_PS),$(POWER_TO_PS)) > $(POWER_DIR)/$*_activity.log 2>&1 || \
	  $(call activity_window_ended,$@.new)
	mv $@.new $@

idle_power = POWER_DEF=$(FINAL_DEF) POWER_SPEF=$(FINAL_SPEF) POWER_SDC=$(FUNC_SDC) POWER_DIR=$(POWER_DIR) \
  POWER_RUNS="$(POWER_RUNS)" POWER_WINDOW_PS="$(POWER_FROM_PS) $(POWER_TO_PS)" \
  POWER_LIMIT=$(IDLE_POWER_LIMIT) POWER_CASE=$(2) $(PLACE_AND_ROUTE) scripts/idle_power.tcl > $(1) 2>&1; \
  grep -E '^(PASS|FAIL|run|idle|line_rate|workload|note|IDLE POWER)' $(1)

idle-power: $(POWER_RUNS:%=$(POWER_DIR)/%.saif) $(FINAL_DEF) $(FINAL_SPEF)
	$(call idle_power,$(REPORTS)/idle_power.txt)
	grep -q '^IDLE POWER PASS' $(REPORTS)/idle_power.txt

# Idle power by part and the register arrays that take most, from the
# activity that idle-power wrote
SHARES_DIR := $(POWER_DIR)/shares

idle-power-shares: $(FINAL_DEF) $(FINAL_SPEF)
	POWER_DEF=$(FINAL_DEF) POWER_SPEF=$(FINAL_SPEF) POWER_SDC=$(FUNC_SDC) POWER_DIR=$(POWER_DIR) \
	  SHARES_DIR=$(SHARES_DIR) $(PLACE_AND_ROUTE) scripts/idle_power_shares.tcl > $(LOGS)/idle_power_shares.log 2>&1 || \
	  { grep 'idle power shares' $(LOGS)/idle_power_shares.log; false; }
	python3 scripts/idle_power_shares.py --instances $(SHARES_DIR)/instances.txt \
	  --clocks $(SHARES_DIR)/register_clocks.txt | tee $(REPORTS)/idle_power_shares.txt

# The check must fail when the idle activity is that of the line_rate run
idle-power-fails: $(POWER_RUNS:%=$(POWER_DIR)/%.saif) $(FINAL_DEF) $(FINAL_SPEF)
	$(call idle_power,$(REPORTS)/idle_power_fails.txt,tests/cases/idle_as_line_rate.tcl) || true
	grep -q '^IDLE POWER FAIL' $(REPORTS)/idle_power_fails.txt

# ----------------------------------------------------------------------------
# Power by group
# ----------------------------------------------------------------------------

# The sign-off power check takes the whole workload run, with the bench's own
# fill, at TT. The same run and corner here give figures that can be set
# against its report group by group. Its report adds power.macro_mw of the
# limits to the Liberty power of each macro.
GROUPS_DIR     := $(POWER_DIR)/groups
GROUPS_CORNER  := TT
SIGNOFF_REPORT ?= $(SIGNOFF_OUT)/report.json

$(GROUPS_DIR)/workload.saif: $(FINAL_NETLIST) $(FLAVOUR_MODELS) $(MACRO_MODELS) $(BENCH_FILES)
	mkdir -p $(@D)
	$(SIMULATE_NETLIST) $(POWER_BENCH) +test=workload +seed=1 $(call activity_run,$@.new) \
	  > $(GROUPS_DIR)/workload_activity.log 2>&1
	$(call activity_run_finished,$@.new)
	grep -q '^BENCH PASS' $(GROUPS_DIR)/workload_activity.log
	mv $@.new $@

$(GROUPS_DIR)/groups.txt: $(GROUPS_DIR)/workload.saif $(FINAL_DEF) $(VIEWS)/$(DESIGN)_$(GROUPS_CORNER).spef \
  scripts/power_groups.tcl scripts/activity.tcl
	CORNER=$(GROUPS_CORNER) POWER_DEF=$(FINAL_DEF) POWER_SPEF=$(VIEWS)/$(DESIGN)_$(GROUPS_CORNER).spef \
	  POWER_SDC=$(FUNC_SDC) POWER_ACTIVITY=$< POWER_GROUPS=$@.new \
	  $(PLACE_AND_ROUTE) scripts/power_groups.tcl > $(LOGS)/power_groups.log 2>&1 || \
	  { tail -3 $(LOGS)/power_groups.log; false; }
	mv $@.new $@

power_groups = python3 scripts/compare_power_groups.py --groups $(1) --report $(SIGNOFF_REPORT) \
  --limits signoff/$(DESIGN).limits.toml > $(2); cat $(2)

power-groups: $(GROUPS_DIR)/groups.txt
	$(call power_groups,$<,$(REPORTS)/power_groups.txt)
	grep -q '^POWER GROUPS PASS' $(REPORTS)/power_groups.txt

# The comparison must fail when the clock group is missing from the figures
power-groups-fails: $(GROUPS_DIR)/groups.txt
	sed -f tests/cases/power_groups_no_clock.sed $< > $(GROUPS_DIR)/groups_no_clock.txt
	$(call power_groups,$(GROUPS_DIR)/groups_no_clock.txt,$(REPORTS)/power_groups_fails.txt) || true
	grep -Eq '^clock_power_mw .* FAIL$$' $(REPORTS)/power_groups_fails.txt
	grep -q '^POWER GROUPS FAIL' $(REPORTS)/power_groups_fails.txt

# ----------------------------------------------------------------------------
# Four-state reset check of the netlist
# ----------------------------------------------------------------------------

# The netlist starts from X, but for the four fab phase registers, which
# have no reset by design and start at a random value, as in silicon. From X
# the cell models give an unknown edge at every fab clock gate, which leaves
# the fab side unknown through the first reset. Each seed draws other start
# values.
XCHECK_NETLIST_DIR   := $(BENCH_DIR)/reset_xcheck_netlist
XCHECK_PHASE_SEEDS   := 1 2
XCHECK_NETLIST_FILES  = $(NETLIST_MODELS) $(1) $(XCHECK_FILES)

# Instance names of the phase registers, which are all the flops of u_clocks
phase_registers = grep -oE '^ *(SDF|DFF)[A-Za-z0-9]*_ASAP7_75t_(R|L|SL) +\\u_clocks\.[^ ]+' $(1) | \
  sed 's/^.* \\//' > $(2).names; test $$(wc -l < $(2).names) -eq 4; $(call random_start_file,$(2).names,$(2))

# Without its core reset the placed netlist takes about 170 s in four states,
# past the runner's default time-out of 120 s.
netlist_xcheck = ( status=0; \
  for seed in $(4); do \
    $(RUN_BENCH) --timeout 600 --command "$(SIMULATE_NETLIST_RESET_CHECK) $(call random_start,$(2)/phase_start.f,$$seed) \
      $(call XCHECK_NETLIST_FILES,$(1))" --tests "$(3)" --logs $(2)/phase_seed$$seed \
      --summary $(2)/phase_seed$$seed/summary.txt || status=1; \
  done; exit $$status )

reset-xcheck-netlist: $(FINAL_NETLIST) $(FLAVOUR_MODELS)
	mkdir -p $(XCHECK_NETLIST_DIR)
	$(call phase_registers,$<,$(XCHECK_NETLIST_DIR)/phase_start.f)
	$(call netlist_xcheck,$<,$(XCHECK_NETLIST_DIR),together core_alone,$(XCHECK_PHASE_SEEDS)) || \
	  { grep -H '^unknown' $(XCHECK_NETLIST_DIR)/*/*.log; exit 1; }

# The check must fail on a copy of the netlist whose core reset synchronizer
# drives nothing
reset-xcheck-netlist-fails: $(FINAL_NETLIST) $(FLAVOUR_MODELS)
	mkdir -p $(XCHECK_NETLIST_DIR)_fails
	sed -f tests/cases/cut_core_reset_sync.sed $< > $(XCHECK_NETLIST_DIR)_fails/netlist.v
	! cmp -s $< $(XCHECK_NETLIST_DIR)_fails/netlist.v
	$(call phase_registers,$<,$(XCHECK_NETLIST_DIR)_fails/phase_start.f)
	! $(call netlist_xcheck,$(XCHECK_NETLIST_DIR)_fails/netlist.v,$(XCHECK_NETLIST_DIR)_fails,together,1)
	grep -H '^unknown pcs_tx_valid' $(XCHECK_NETLIST_DIR)_fails/phase_seed1/together_seed1.log

# ----------------------------------------------------------------------------
# Seed sweep
# ----------------------------------------------------------------------------

# Every run of the sign-off bench at seeds 1 to 30, in the sign-off's simulator
SWEEP_SEEDS  ?= 1-30
SWEEP_DIR    := $(BENCH_DIR)/sweep
SWEEP_BINARY := $(SWEEP_DIR)/obj/Vnisyros_mac_tb

$(SWEEP_BINARY): $(RTL_FILES) $(MACRO_MODELS) $(GATE_BENCH_FILES)
	mkdir -p $(SWEEP_DIR)
	verilator --binary --timing -j 4 --threads 1 -Wno-fatal --top nisyros_mac_tb -Mdir $(SWEEP_DIR)/obj \
	  $(SIM_DESIGN) $(GATE_BENCH_FILES) > $(SWEEP_DIR)/build.log 2>&1

sweep: $(SWEEP_BINARY)
	$(RUN_BENCH) --command "$(SWEEP_BINARY)" --tests "$(BENCH_TESTS)" --seeds "$(SWEEP_SEEDS)" --matrix \
	  --plusargs $(GATE_PLUSARGS) --logs $(SWEEP_DIR)/logs --summary $(SWEEP_DIR)/summary.txt

# ----------------------------------------------------------------------------
# CI
# ----------------------------------------------------------------------------

# CI runs two groups side by side, each step of a group after the last: the
# bench group (the sign-off command's bench and mutant checks at
# CI_BENCH_THREADS, then the own simulations) and the layout group. The
# layout group builds through detailed placement, then runs the early
# sign-off of the placed design at CI_EARLY_THREADS beside the clock stages
# and the layout checks; the equivalence check takes longest, so it comes
# last. Each group's log is kept in the build folder, the bench group's and
# the early sign-off's are printed at the end, and CI fails if either
# group fails. The layout tool takes 8 threads and each sign-off run 6;
# most steps use only part of theirs, and the early sign-off at 2 threads
# took 17 of CI's 20 minutes (run r34).
# The spare, SLVT, power and netlist checks of the final layout run here on
# the placed stage, and the floorplan and outline checks on the routed
# block, which CI builds for them. make signoff runs them all on the routed
# block.
PLACED_STAGE := FINAL_STAGE=3_4_detail_place
CI_BENCH_THREADS ?= 6
CI_EARLY_THREADS ?= 6
CI_LOGS := $(BUILD_DIR)/ci

# Runs a make target in the background and the next line in the fore, and
# fails when either fails, after printing the background target's log.
define side_by_side
	mkdir -p $(CI_LOGS)
	$(MAKE) $(1) > $(CI_LOGS)/$(1).log 2>&1 & background=$$!; \
	$(MAKE) $(2); foreground=$$?; \
	wait $$background; background_status=$$?; \
	cat $(CI_LOGS)/$(1).log; \
	echo "ci: $(1) exit $$background_status, $(2) exit $$foreground"; \
	test $$background_status -eq 0 && test $$foreground -eq 0
endef

ci:
	$(call side_by_side,ci-bench,ci-layout)

ci-bench:
	signoff run $(SIGNOFF) -j $(CI_BENCH_THREADS) --only lock,design,bench,mutants,coverage
	$(MAKE) sim-all
	$(MAKE) sim-fails
	$(MAKE) sim-fails-gap
	$(MAKE) sim-fails-tagged
	$(MAKE) sim-fails-tag-kept
	$(MAKE) sim-fails-gap-rule
	$(MAKE) sim-tx
	$(MAKE) sim-tx-misses-fails
	$(MAKE) reset-xcheck
	$(MAKE) reset-xcheck-fails
	$(MAKE) regress-align
	$(MAKE) regress-align-fails

ci-layout:
	$(MAKE) ci-flow
	$(MAKE) ci-flow-fails
	$(MAKE) $(PLACED_DEF)
	$(call side_by_side,ci-early,ci-layout-checks)

ci-early:
	$(MAKE) early THREADS=$(CI_EARLY_THREADS)

ci-layout-checks:
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-fails
	$(MAKE) scan-shift
	$(MAKE) scan-shift-fails
	$(MAKE) check-spares $(PLACED_STAGE)
	$(MAKE) check-spares-fails $(PLACED_STAGE)
	$(MAKE) check-outline
	$(MAKE) check-outline-fails
	$(MAKE) check-slvt $(PLACED_STAGE)
	$(MAKE) check-slvt-fails $(PLACED_STAGE)
	$(MAKE) idle-power-fails $(PLACED_STAGE)
	$(MAKE) reset-xcheck-netlist $(PLACED_STAGE)
	$(MAKE) reset-xcheck-netlist-fails $(PLACED_STAGE)
	$(MAKE) equivalence

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Every level from a clean checkout to GDS, then the sign-off command in
# full and the project's own checks of the routed block. Each check runs
# even when an earlier one fails, and the summary lists them all. The
# simulations read the hand-off netlist, which has no fillers or decaps.
SIGNOFF_OUT  := $(BUILD_DIR)/signoff/$(DESIGN)
# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves
# the figures.
SIGNOFF_FLAGS ?=
OWN_CHECKS   := release-start clock-checks check-floorplan check-outline check-slvt check-spares idle-power \
  power-groups reset-xcheck-netlist scan-shift views-readback views-route
# The checks that need the routed block fail once each on their bad input
# here, and the others in CI.
OWN_FAILS    := release-start-fails sim-tx-fails clock-latency-fails clock-skew-fails gate-arrivals-fails \
  gate-enables-fails views-gds-fails views-readback-fails views-route-fails power-groups-fails power-sources-fails

signoff: route views $(RELEASE_START)
	mkdir -p $(REPORTS)
	status=0; \
	signoff run $(SIGNOFF) -j $(THREADS) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) > $(REPORTS)/signoff.txt 2>&1 || status=1; \
	tail -1 $(REPORTS)/signoff.txt; \
	for check in $(OWN_CHECKS) $(OWN_FAILS); do \
	  if $(MAKE) --no-print-directory $$check SCAN_NETLIST=$(VIEWS)/$(DESIGN).v FINAL_SPEF=$(VIEWS)/$(DESIGN)_SS.spef \
	    > $(LOGS)/own_$$check.log 2>&1; then echo "PASS $$check"; else echo "FAIL $$check"; status=1; fi; \
	done | tee $(REPORTS)/own_checks.txt; \
	grep -q '^FAIL' $(REPORTS)/own_checks.txt && status=1; \
	cp $(REPORTS)/clock_gate_arrivals.txt $(VIEWS)/$(DESIGN).trunk_arrivals.txt || status=1; \
	$(MAKE) --no-print-directory forwarded-phase > $(LOGS)/forwarded_phase.log 2>&1 || status=1; \
	exit $$status

clean:
	rm -rf $(OUT)
