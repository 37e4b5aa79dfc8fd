include tools/tools.mk

DESIGN_JSON ?= design.json

# PRODUCT
# One set of flow scripts builds every product: dms_eye, the full-size block,
# dms_eye_compact, the same netlist in three quarters of the area, whose floor
# plan flow/compact.tcl sets, and dms_eye_135, the full-size block at 135 MHz,
# whose clock and read-path settings flow/speed_135.tcl sets. Each has its own
# build folder and its own sign-off configurations, signoff/PRODUCT*.toml.
PRODUCT ?= dms_eye
ifeq ($(PRODUCT),dms_eye)
BUILD ?= build
FLOW_SETTINGS_EXTRA :=
else ifeq ($(PRODUCT),dms_eye_compact)
BUILD ?= build/compact
FLOW_SETTINGS_EXTRA := flow/compact.tcl
else ifeq ($(PRODUCT),dms_eye_135)
BUILD ?= build/135
FLOW_SETTINGS_EXTRA := flow/speed_135.tcl
else
$(error PRODUCT is dms_eye, dms_eye_compact or dms_eye_135, not $(PRODUCT))
endif

# The core period of the product's speed grade is the functional clk_core
# period of its locked limits, and the constraints read it from CORE_PERIOD.
CORE_PERIOD := $(shell python3 -c 'import sys, tomllib; \
  clocks = tomllib.load(open(sys.argv[1], "rb"))["timing"]["clock"]; \
  print(*[c["period_ns"] for c in clocks if c["name"] == "clk_core" and "func" in c["modes"]])' signoff/$(PRODUCT).limits.toml)
ifneq ($(words $(CORE_PERIOD)),1)
$(error no single functional clk_core period in signoff/$(PRODUCT).limits.toml)
endif
export CORE_PERIOD
export FLOW_SETTINGS_EXTRA := $(if $(FLOW_SETTINGS_EXTRA),$(abspath $(FLOW_SETTINGS_EXTRA)))

# The layout stages may time a product with tighter constraints than the
# sign-off, never looser: constraints/PRODUCT_layout.sdc where it exists.
SDC_LAYOUT := $(firstword $(wildcard constraints/$(PRODUCT)_layout.sdc) constraints/func.sdc)
SYN := $(BUILD)/synth
FLOW := $(BUILD)/flow
REPORTS := $(FLOW)/reports

TOP := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["top"])')
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
export DESIGN_TOP := $(TOP)
export SDC_FUNC := $(abspath constraints/func.sdc)

FLOW_COMMON := flow/open_design.tcl flow/settings.tcl flow/eco_region.tcl $(SDC_FUNC) tools/estimate.tcl $(FLOW_SETTINGS_EXTRA) \
  $(filter-out constraints/func.sdc,$(SDC_LAYOUT))
PLACED := $(FLOW)/6_place_detail

.DELETE_ON_ERROR:
.PHONY: all synth floorplan place early check-floorplan check-sram-inputs equiv picture pictures ci-flow \
        cts clock-report clock-correlation eco-room route finish scan-shift reset-xcheck ingest-rules reset-xcheck-gates utilization \
        sea-reach channel-budget channel-use power-sources handoff signoff drc-extra scan-enable FORCE

all: place

# CONTENT KEYS
# A stage runs again when the content of its inputs changes, never for a date
# alone: each key file is rewritten only when the hash of its inputs differs.
# Paths are hashed relative to the checkout, so a build folder copied from
# another checkout of the same commit stays up to date.
# $(call key,FILES,WORDS)
define key
@mkdir -p $(@D)
@{ printf '%s\n' $(2); sha256sum $(patsubst $(CURDIR)/%,%,$(1)); } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

# Run one layout stage and show the end of its log if it fails.
# $(call stage,SCRIPT,INPUT_DB,OUTPUT_DB)
define stage
@echo "== $(1)"
@STAGE_IN=$(if $(2),$(abspath $(2))) STAGE_OUT=$(abspath $(3)) NETLIST=$(abspath $(SYN)/synth.v) SDC_FUNC=$(abspath $(SDC_LAYOUT)) \
  $(call run_stage,$(1),$(basename $(3)).log) \
  || { grep -h "STAGE FAIL\|ERROR\|Error" $(basename $(3)).log | tail -5; rm -f $(3); exit 1; }
@grep -h "STAGE DONE" $(basename $(3)).log
endef

# SYNTHESIS
$(SYN)/synth.key: $(RTL_FILES) FORCE
	$(call key,$(RTL_FILES) $(SDC_FUNC) tools/synth.tcl tools/tools.mk flow/settings.tcl,$(TOP) $(CORE_PERIOD))

$(SYN)/synth.v: $(SYN)/synth.key
	@echo "== synthesis of $(TOP)"
	@DESIGN_TOP=$(TOP) RTL_FILES="$(abspath $(RTL_FILES))" SDC_FILE=$(SDC_FUNC) SYNTH_DIR=$(abspath $(SYN)) \
	  $(call run_synth,$(SYN)/synth.log) || { tail -20 $(SYN)/synth.log; exit 1; }
	@grep -h "^cells\|^registers\|^area\|^worst slack" $(SYN)/synth.log

synth: $(SYN)/synth.v

# FLOORPLAN, SCAN AND POWER GRID
$(FLOW)/1_floorplan.key: $(SYN)/synth.v FORCE
	$(call key,$(SYN)/synth.v flow/floorplan.tcl $(FLOW_COMMON))

$(FLOW)/1_floorplan.odb: $(FLOW)/1_floorplan.key
	$(call stage,flow/floorplan.tcl,,$@)

$(FLOW)/2_scan_swap.key: $(FLOW)/1_floorplan.odb FORCE
	$(call key,$< flow/scan_swap.tcl $(FLOW_COMMON))

$(FLOW)/2_scan_swap.odb: $(FLOW)/2_scan_swap.key
	$(call stage,flow/scan_swap.tcl,$(FLOW)/1_floorplan.odb,$@)

$(FLOW)/3_pdn.key: $(FLOW)/2_scan_swap.odb FORCE
	$(call key,$< flow/pdn.tcl $(FLOW_COMMON))

$(FLOW)/3_pdn.odb: $(FLOW)/3_pdn.key
	$(call stage,flow/pdn.tcl,$(FLOW)/2_scan_swap.odb,$@)

floorplan: $(FLOW)/3_pdn.odb

# PLACEMENT AND SCAN CHAINS
$(FLOW)/4_place_global.key: $(FLOW)/3_pdn.odb FORCE
	$(call key,$< flow/place_global.tcl $(FLOW_COMMON))

$(FLOW)/4_place_global.odb: $(FLOW)/4_place_global.key
	$(call stage,flow/place_global.tcl,$(FLOW)/3_pdn.odb,$@)

$(FLOW)/5_scan_stitch.key: $(FLOW)/4_place_global.odb FORCE
	$(call key,$< flow/scan_stitch.tcl $(FLOW_COMMON))

$(FLOW)/5_scan_stitch.odb: $(FLOW)/5_scan_stitch.key
	$(call stage,flow/scan_stitch.tcl,$(FLOW)/4_place_global.odb,$@)

$(FLOW)/6_place_detail.key: $(FLOW)/5_scan_stitch.odb FORCE
	$(call key,$< flow/place_detail.tcl $(FLOW_COMMON))

$(PLACED).odb: $(FLOW)/6_place_detail.key
	$(call stage,flow/place_detail.tcl,$(FLOW)/5_scan_stitch.odb,$@)

place: $(PLACED).odb

# CHECKS OF THE PLACED DESIGN
early: $(PLACED).odb
	signoff run signoff/$(PRODUCT).toml -D build=$(BUILD) --early $(PLACED).def

check-floorplan: $(PLACED).odb
	@PLACED_DEF=$(abspath $(PLACED).def) $(call run_view,scripts/check_placed.tcl,$(REPORTS)/check_placed.log) \
	  ; status=$$?; grep -h "^check_placed" $(REPORTS)/check_placed.log; exit $$status

check-sram-inputs: $(PLACED).odb
	python3 scripts/check_sram_inputs.py $(PLACED).v

equiv: $(PLACED).odb
	@RTL_FILES="$(abspath $(RTL_FILES))" SYNTH_DIR=$(abspath $(SYN)) \
	  $(call run_equiv,$(abspath $(PLACED).v),$(abspath $(BUILD)/equiv))

$(FLOW)/place.png: $(PLACED).odb flow/picture.tcl
	@PICTURE_DEF=$(abspath $(PLACED).def) PICTURE_PNG=$(abspath $@) $(call run_view,flow/picture.tcl,$(FLOW)/picture.log)

picture: $(FLOW)/place.png

# What CI runs of the layout: the flow through placement and its checks.
ci-flow: place check-floorplan check-sram-inputs equiv early

# CLOCK TREE
$(FLOW)/7_cts.key: $(PLACED).odb FORCE
	$(call key,$< flow/cts.tcl $(FLOW_COMMON))

$(FLOW)/7_cts.odb: $(FLOW)/7_cts.key
	$(call stage,flow/cts.tcl,$(PLACED).odb,$@)

cts: $(FLOW)/7_cts.odb

# The clock targets are judged on the routed layout with its extracted
# parasitics. The tree stage's estimate from placement reads 0.6 to 1.4 ns
# later on the long gate nets, and is printed as an early look only.
CLOCK_REPORT := $(REPORTS)/clock_tree.rpt
CLOCK_ESTIMATE := $(REPORTS)/clock_tree_cts.rpt

$(CLOCK_ESTIMATE): $(FLOW)/7_cts.odb scripts/clock_tree_report.tcl tools/estimate.tcl
	@CLOCK_ESTIMATE=1 CLOCK_DEF=$(abspath $(FLOW)/7_cts.def) $(call run_stage,scripts/clock_tree_report.tcl,$@) \
	  ; status=$$?; grep -h "^clock_tree_report" $@; exit $$status

$(CLOCK_REPORT): $(FLOW)/9_finish.odb scripts/clock_tree_report.tcl
	@CLOCK_DEF=$(abspath $(FLOW)/9_finish.def) CLOCK_SPEF=$(abspath $(FLOW)/9_finish.spef) \
	  $(call run_view,scripts/clock_tree_report.tcl,$@) \
	  ; status=$$?; grep -h "^clock_tree_report" $@; exit $$status

# The room for the late changes on the sites' clock leaves is counted as soon
# as the tree is built.
eco-room: $(FLOW)/7_cts.odb scripts/eco_room.tcl
	@ECO_DEF=$(abspath $(FLOW)/7_cts.def) $(call run_view,scripts/eco_room.tcl,$(REPORTS)/eco_room.log) \
	  ; status=$$?; grep -h "^eco_room" $(REPORTS)/eco_room.log; exit $$status

# Arrivals at every clk_core pin at the tree stage and on the routed,
# extracted layout, compared by net class and by branch.
CLOCK_CORRELATION := $(REPORTS)/clock_correlation.rpt
CLOCK_CORRELATION_LIMIT ?= 0.1

$(REPORTS)/clock_arrivals_cts.tsv: $(FLOW)/7_cts.odb scripts/clock_arrivals.tcl tools/estimate.tcl
	@CLOCK_DEF=$(abspath $(FLOW)/7_cts.def) ARRIVALS_OUT=$(abspath $@) \
	  $(call run_stage,scripts/clock_arrivals.tcl,$(basename $@).log) || { tail -3 $(basename $@).log; exit 1; }

$(REPORTS)/clock_arrivals_routed.tsv: $(FLOW)/9_finish.odb scripts/clock_arrivals.tcl
	@CLOCK_DEF=$(abspath $(FLOW)/9_finish.def) CLOCK_SPEF=$(abspath $(FLOW)/9_finish.spef) ARRIVALS_OUT=$(abspath $@) \
	  $(call run_view,scripts/clock_arrivals.tcl,$(basename $@).log) || { tail -3 $(basename $@).log; exit 1; }

$(CLOCK_CORRELATION): $(REPORTS)/clock_arrivals_cts.tsv $(REPORTS)/clock_arrivals_routed.tsv scripts/clock_correlation.py
	@python3 scripts/clock_correlation.py $(REPORTS)/clock_arrivals_cts.tsv $(REPORTS)/clock_arrivals_routed.tsv --branches --limit $(CLOCK_CORRELATION_LIMIT) > $@ \
	  ; status=$$?; grep -h "^clock_correlation" $@; exit $$status

clock-correlation: $(CLOCK_CORRELATION)

clock-report: $(CLOCK_ESTIMATE) $(CLOCK_REPORT) eco-room

# ROUTING
$(FLOW)/8_route.key: $(FLOW)/7_cts.odb FORCE
	$(call key,$< flow/route.tcl $(FLOW_COMMON))

$(FLOW)/8_route.odb: $(FLOW)/8_route.key
	$(call stage,flow/route.tcl,$(FLOW)/7_cts.odb,$@)

route: $(FLOW)/8_route.odb

# FINISH AND GDS
$(FLOW)/9_finish.key: $(FLOW)/8_route.odb FORCE
	$(call key,$< flow/finish.tcl $(FLOW_COMMON))

$(FLOW)/9_finish.odb: $(FLOW)/9_finish.key
	$(call stage,flow/finish.tcl,$(FLOW)/8_route.odb,$@)

$(FLOW)/dms_eye.gds: $(FLOW)/9_finish.odb flow/gds_merge.py
	@echo "== GDS merge"
	@GDS_DEF=$(abspath $(FLOW)/9_finish.def) GDS_OUT=$(abspath $@) \
	  klayout -zz -r flow/gds_merge.py > $(FLOW)/gds_merge.log 2>&1 || { tail -5 $(FLOW)/gds_merge.log; exit 1; }
	@grep -h "^gds_merge" $(FLOW)/gds_merge.log

finish: $(FLOW)/dms_eye.gds

# OWN CHECKS
# The scan shift and the gate-level reset check read the routed netlist, and
# the scan shift holds it to the chains that the stitch step reported.
ROUTED := $(FLOW)/9_finish
CHECKS := $(BUILD)/checks

scan-shift: $(ROUTED).odb
	@$(sim_gates) python3 scripts/scan_shift.py $(ROUTED).v $(CHECKS)/scan_shift --chains $(REPORTS)/scan_chains.rpt

reset-xcheck:
	@$(sim_rtl) python3 scripts/reset_xcheck.py $(CHECKS)/reset_xcheck_rtl $(RTL_FILES)

# The directed bench of core_ctrl's ingest rules: which starts, ends and errors
# of the two streams belong to the analysed pair (scripts/ingest_rules_tb.sv).
ingest-rules:
	@$(sim_rtl) python3 scripts/ingest_rules.py $(CHECKS)/ingest_rules rtl/core_ctrl.v rtl/clock_gate.v rtl/sync_bit.v

reset-xcheck-gates: $(SYN)/synth.v $(ROUTED).odb
	@echo "== reset check of the synthesized netlist"
	@$(sim_gates) python3 scripts/reset_xcheck.py $(CHECKS)/reset_xcheck_synth $(SYN)/synth.v
	@echo "== reset check of the routed netlist"
	@$(sim_gates) python3 scripts/reset_xcheck.py $(CHECKS)/reset_xcheck_routed $(ROUTED).v

# The scan enable tree of the routed, extracted base in shift mode, at the
# slow and fast corners, each in a session of its own, for the integration
# notes.
scan-enable: $(FLOW)/9_finish.odb scripts/scan_enable.tcl
	@rm -f $(REPORTS)/scan_enable.txt
	@for corner in slow fast; do \
	  log=$(REPORTS)/scan_enable_$$corner.log; \
	  FIG_CORNER=$$corner FIG_DEF=$(abspath $(FLOW)/9_finish.def) FIG_SPEF=$(abspath $(FLOW))/9_finish.$$corner.spef \
	    SDC_SHIFT=$(abspath constraints/shift.sdc) $(call run_view,scripts/scan_enable.tcl,$$log) \
	    || { grep -h "^scan_enable" $$log; tail -3 $$log; exit 1; }; \
	  grep -h "^scan_enable" $$log >> $(REPORTS)/scan_enable.txt; \
	done; cat $(REPORTS)/scan_enable.txt

utilization: $(ROUTED).odb
	@PLACED_DEF=$(abspath $(ROUTED).def) $(call run_view,scripts/utilization.tcl,$(REPORTS)/utilization.log) \
	  ; status=$$?; grep -h "^utilization" $(REPORTS)/utilization.log; exit $$status

# A run that prints no result line fails too, because the check then did not run.
sea-reach: $(ROUTED).odb
	@SEA_DEF=$(abspath $(ROUTED).def) $(call run_view,scripts/sea_reach.tcl,$(REPORTS)/sea_reach.log) \
	  ; status=$$?; grep -h "^sea_reach" $(REPORTS)/sea_reach.log || status=1; exit $$status

# CHANNEL BUDGET
# The worst-case demand of the macros' pins on every street and channel of the
# floor plan, and the global router's use of the same cuts, from the guides
# that the route stage writes.
channel-budget: $(FLOW)/3_pdn.odb scripts/channel_budget.py
	@mkdir -p $(REPORTS)
	@python3 scripts/channel_budget.py budget $(FLOW)/3_pdn.def > $(REPORTS)/channel_budget.rpt \
	  ; status=$$?; tail -1 $(REPORTS)/channel_budget.rpt; exit $$status

channel-use: $(FLOW)/8_route.odb scripts/channel_budget.py
	@python3 scripts/channel_budget.py router $(FLOW)/7_cts.def $(REPORTS)/route.guide > $(REPORTS)/channel_use.rpt \
	  ; status=$$?; tail -1 $(REPORTS)/channel_use.rpt; exit $$status

# The global router's use of each gcell against its capacity, as a picture.
$(FLOW)/congestion.png: $(FLOW)/8_route.odb scripts/congestion_map.py
	@python3 scripts/congestion_map.py $(FLOW)/7_cts.def $(REPORTS)/route.guide $@ --run $(PRODUCT) \
	  | tail -1

# POWER FEED POINTS
# The sign-off's IR drop sources, from the routed TopMetal1 straps.
power-sources: $(ROUTED).odb scripts/power_sources.py
	@python3 scripts/power_sources.py $(ROUTED).def signoff/$(PRODUCT).sources.toml

# KIT'S EXTRA DRC RULES
# The release run leaves the kit's extra DRC rules out at this size. These run
# them alone on the GDS of each revision, for about an hour and a half each.
drc-extra: $(FLOW)/dms_eye.gds
	signoff run signoff/$(PRODUCT)_drc_extra.toml -D build=$(BUILD) --only drc --out $(BUILD)/signoff_drc_extra

# SIGN-OFF
# A clean rebuild to GDS, the sign-off command and the own checks. Every part
# runs even when an earlier one fails, and any failure fails the target.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv; a release adds --release.
SIGNOFF_FLAGS ?=
OWN_CHECKS := scan-shift reset-xcheck ingest-rules reset-xcheck-gates clock-report utilization sea-reach channel-budget channel-use bench-lanes

signoff:
	rm -rf $(SYN) $(FLOW) $(CHECKS) $(HANDOFF) $(BUILD)/eco_glint $(BUILD)/eco_bias $(BUILD)/eco_closure
	$(MAKE) finish BUILD=$(BUILD)
	$(MAKE) power-sources BUILD=$(BUILD)
	@status=0; \
	signoff run signoff/$(PRODUCT).toml -D build=$(BUILD) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k $(OWN_CHECKS) BUILD=$(BUILD) || status=1; \
	$(MAKE) eco-glint-signoff BUILD=$(BUILD) || status=1; \
	$(MAKE) eco-glint-checks BUILD=$(BUILD) || status=1; \
	$(MAKE) eco-bias-signoff BUILD=$(BUILD) || status=1; \
	$(MAKE) eco-bias-checks BUILD=$(BUILD) || status=1; \
	$(MAKE) eco-closure-signoff BUILD=$(BUILD) || status=1; \
	$(MAKE) eco-closure-checks BUILD=$(BUILD) || status=1; \
	$(MAKE) handoff BUILD=$(BUILD) || status=1; \
	echo "signoff: $$([ $$status -eq 0 ] && echo PASS || echo FAIL), sign-off command and $(OWN_CHECKS), for the base, glint, bias and closure revisions, and their hand-off views"; \
	exit $$status

# LATE CHANGES
# A revision's sources are copies of the frozen RTL and testbench with its
# patches applied in order, and its design description is the base one with
# the copies' paths and the revision's own bench runs added.
# $(call eco_sources,SOURCE_DIR,PATCHES,RUNS)
define eco_sources
@rm -rf $(1)
@mkdir -p $(1)
@cp -r rtl tb $(1)/
@for file in $(2); do patch -s -d $(1) -p1 < $$file || exit 1; done
@python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); src = sys.argv[2]; \
  move = lambda p: src + "/" + p if p.split("/")[0] in ("rtl", "tb") else p; \
  d["files"] = [move(p) for p in d["files"]]; \
  d["bench"]["files"] = [move(p) for p in d["bench"]["files"]]; \
  d["bench"]["inc"] = [move(p) for p in d["bench"]["inc"]]; \
  d["bench"]["plusargs"] += sys.argv[3:]; \
  json.dump(d, sys.stdout, indent=2)' $(DESIGN_JSON) $(1) $(3) > $@
endef

# LATE CHANGE: GLINT MASKING
# The frozen RTL and testbench stay as they are. Their patched copies are
# synthesised for the equivalence check only, and the routed block is changed
# by flow/eco_glint.tcl.
GLINT := $(BUILD)/eco_glint
GLINT_SRC := $(GLINT)/src
GLINT_RTL := $(patsubst rtl/%,$(GLINT_SRC)/rtl/%,$(RTL_FILES))
GLINT_FLOW := $(GLINT)/flow

# The revision's own bench run: hresetn in the cycles around a commit load.
GLINT_RUNS := +test=commit_reset_glint
GLINT_PATCHES := eco/glint/rtl.patch eco/glint/tb.patch

.PHONY: eco-glint-design eco-glint-synth eco-glint eco-glint-equiv eco-glint-signoff eco-glint-checks

$(GLINT)/src.key: $(GLINT_PATCHES) FORCE
	$(call key,$(RTL_FILES) $(wildcard tb/*) $(GLINT_PATCHES) $(DESIGN_JSON),$(GLINT_RUNS))

$(GLINT)/design.json: $(GLINT)/src.key
	$(call eco_sources,$(GLINT_SRC),$(GLINT_PATCHES),$(GLINT_RUNS))
	@echo "== glint sources patched in $(GLINT_SRC)"

eco-glint-design: $(GLINT)/design.json

$(GLINT)/synth/synth.v: $(GLINT)/design.json $(SDC_FUNC) tools/synth.tcl tools/tools.mk flow/settings.tcl
	@echo "== synthesis of the glint revision"
	@mkdir -p $(GLINT)/synth
	@DESIGN_TOP=$(TOP) RTL_FILES="$(abspath $(GLINT_RTL))" SDC_FILE=$(SDC_FUNC) SYNTH_DIR=$(abspath $(GLINT)/synth) \
	  $(call run_synth,$(GLINT)/synth/synth.log) || { tail -20 $(GLINT)/synth/synth.log; rm -f $@; exit 1; }
	@grep -h "^cells\|^registers\|^area\|^worst slack" $(GLINT)/synth/synth.log

eco-glint-synth: $(GLINT)/synth/synth.v

# The change reads the base routed block and the register record of the
# patched synthesis, which names the registers that the spare flops become.
$(GLINT_FLOW)/eco_glint.odb: $(FLOW)/9_finish.odb $(GLINT)/synth/synth.v flow/eco_glint.tcl $(FLOW_COMMON)
	@mkdir -p $(GLINT_FLOW)
	@echo "== flow/eco_glint.tcl"
	@STAGE_IN=$(abspath $(FLOW)/9_finish.odb) STAGE_OUT=$(abspath $@) ECO_REGISTERS=$(abspath $(GLINT)/synth/registers.tsv) \
	  $(call run_stage,flow/eco_glint.tcl,$(GLINT_FLOW)/eco_glint.log) \
	  || { grep -h "STAGE FAIL\|ERROR\|Error" $(GLINT_FLOW)/eco_glint.log | tail -5; rm -f $@; exit 1; }
	@grep -h "^eco_glint:\|STAGE DONE" $(GLINT_FLOW)/eco_glint.log

$(GLINT_FLOW)/dms_eye.gds: $(GLINT_FLOW)/eco_glint.odb flow/gds_merge.py
	@echo "== GDS merge of the glint revision"
	@GDS_DEF=$(abspath $(GLINT_FLOW)/eco_glint.def) GDS_OUT=$(abspath $@) \
	  klayout -zz -r flow/gds_merge.py > $(GLINT_FLOW)/gds_merge.log 2>&1 || { tail -5 $(GLINT_FLOW)/gds_merge.log; exit 1; }
	@grep -h "^gds_merge" $(GLINT_FLOW)/gds_merge.log

eco-glint: $(GLINT_FLOW)/dms_eye.gds

eco-glint-equiv: $(GLINT_FLOW)/eco_glint.odb
	@RTL_FILES="$(abspath $(GLINT_RTL))" SYNTH_DIR=$(abspath $(GLINT)/synth) \
	  $(call run_equiv,$(abspath $(GLINT_FLOW)/eco_glint.v),$(abspath $(GLINT)/equiv))

eco-glint-signoff: eco-glint
	signoff run signoff/$(PRODUCT)_glint.toml -D build=$(BUILD) $(SIGNOFF_FLAGS)

# The chains keep their order, and the reused spares are renamed, so the shift
# takes the chain lengths from the netlist itself.
eco-glint-checks: $(GLINT_FLOW)/eco_glint.odb
	@$(sim_gates) python3 scripts/scan_shift.py $(GLINT_FLOW)/eco_glint.v $(GLINT)/checks/scan_shift
	@$(sim_rtl) python3 scripts/reset_xcheck.py $(GLINT)/checks/reset_xcheck_rtl $(GLINT_RTL)
	@$(sim_gates) python3 scripts/reset_xcheck.py $(GLINT)/checks/reset_xcheck_routed $(GLINT_FLOW)/eco_glint.v

# LATE CHANGE: EYE-CASCADE BIAS
# The bias is applied on top of the glint revision: its sources are the
# glint-patched copies with the bias patches added, and flow/eco_bias.tcl
# changes the routed glint block.
BIAS := $(BUILD)/eco_bias
BIAS_SRC := $(BIAS)/src
BIAS_RTL := $(patsubst rtl/%,$(BIAS_SRC)/rtl/%,$(RTL_FILES))
BIAS_FLOW := $(BIAS)/flow
BIAS_RUNS := $(GLINT_RUNS) +test=commit_reset_bias
BIAS_PATCHES := $(GLINT_PATCHES) eco/bias/rtl.patch eco/bias/tb.patch

.PHONY: eco-bias-design eco-bias-synth eco-bias eco-bias-equiv eco-bias-signoff eco-bias-checks

$(BIAS)/src.key: $(BIAS_PATCHES) FORCE
	$(call key,$(RTL_FILES) $(wildcard tb/*) $(BIAS_PATCHES) $(DESIGN_JSON),$(BIAS_RUNS))

$(BIAS)/design.json: $(BIAS)/src.key
	$(call eco_sources,$(BIAS_SRC),$(BIAS_PATCHES),$(BIAS_RUNS))
	@echo "== bias sources patched in $(BIAS_SRC)"

eco-bias-design: $(BIAS)/design.json

$(BIAS)/synth/synth.v: $(BIAS)/design.json $(SDC_FUNC) tools/synth.tcl tools/tools.mk flow/settings.tcl
	@echo "== synthesis of the bias revision"
	@mkdir -p $(BIAS)/synth
	@DESIGN_TOP=$(TOP) RTL_FILES="$(abspath $(BIAS_RTL))" SDC_FILE=$(SDC_FUNC) SYNTH_DIR=$(abspath $(BIAS)/synth) \
	  $(call run_synth,$(BIAS)/synth/synth.log) || { tail -20 $(BIAS)/synth/synth.log; rm -f $@; exit 1; }
	@grep -h "^cells\|^registers\|^area\|^worst slack" $(BIAS)/synth/synth.log

eco-bias-synth: $(BIAS)/synth/synth.v

# The change reads the routed glint block and the register record of the
# patched synthesis, which names the registers that the spare flops become.
$(BIAS_FLOW)/eco_bias.odb: $(GLINT_FLOW)/eco_glint.odb $(BIAS)/synth/synth.v flow/eco_bias.tcl $(FLOW_COMMON)
	@mkdir -p $(BIAS_FLOW)
	@echo "== flow/eco_bias.tcl"
	@STAGE_IN=$(abspath $(GLINT_FLOW)/eco_glint.odb) STAGE_OUT=$(abspath $@) ECO_REGISTERS=$(abspath $(BIAS)/synth/registers.tsv) \
	  $(call run_stage,flow/eco_bias.tcl,$(BIAS_FLOW)/eco_bias.log) \
	  || { grep -h "STAGE FAIL\|ERROR\|Error" $(BIAS_FLOW)/eco_bias.log | tail -5; rm -f $@; exit 1; }
	@grep -h "^eco_bias:\|STAGE DONE" $(BIAS_FLOW)/eco_bias.log

$(BIAS_FLOW)/dms_eye.gds: $(BIAS_FLOW)/eco_bias.odb flow/gds_merge.py
	@echo "== GDS merge of the bias revision"
	@GDS_DEF=$(abspath $(BIAS_FLOW)/eco_bias.def) GDS_OUT=$(abspath $@) \
	  klayout -zz -r flow/gds_merge.py > $(BIAS_FLOW)/gds_merge.log 2>&1 || { tail -5 $(BIAS_FLOW)/gds_merge.log; exit 1; }
	@grep -h "^gds_merge" $(BIAS_FLOW)/gds_merge.log

eco-bias: $(BIAS_FLOW)/dms_eye.gds

eco-bias-equiv: $(BIAS_FLOW)/eco_bias.odb
	@RTL_FILES="$(abspath $(BIAS_RTL))" SYNTH_DIR=$(abspath $(BIAS)/synth) \
	  $(call run_equiv,$(abspath $(BIAS_FLOW)/eco_bias.v),$(abspath $(BIAS)/equiv))

eco-bias-signoff: eco-bias
	signoff run signoff/$(PRODUCT)_bias.toml -D build=$(BUILD) $(SIGNOFF_FLAGS)

eco-bias-checks: $(BIAS_FLOW)/eco_bias.odb
	@mkdir -p $(BIAS)/checks
	@ECO_AFTER=1 ECO_DEF=$(abspath $(BIAS_FLOW)/eco_bias.def) $(call run_view,scripts/eco_room.tcl,$(BIAS)/checks/eco_room.log) \
	  ; status=$$?; grep -h "^eco_room" $(BIAS)/checks/eco_room.log; exit $$status
	@$(sim_gates) python3 scripts/scan_shift.py $(BIAS_FLOW)/eco_bias.v $(BIAS)/checks/scan_shift
	@$(sim_rtl) python3 scripts/reset_xcheck.py $(BIAS)/checks/reset_xcheck_rtl $(BIAS_RTL)
	@$(sim_gates) python3 scripts/reset_xcheck.py $(BIAS)/checks/reset_xcheck_routed $(BIAS_FLOW)/eco_bias.v

# LATE CHANGE: EYES-CLOSED INTERRUPT
# The interrupt is applied on top of the bias revision, and flow/eco_closure.tcl
# wires spare cells of the routed bias block into it without moving a cell.
CLOSURE := $(BUILD)/eco_closure
CLOSURE_SRC := $(CLOSURE)/src
CLOSURE_RTL := $(patsubst rtl/%,$(CLOSURE_SRC)/rtl/%,$(RTL_FILES))
CLOSURE_FLOW := $(CLOSURE)/flow
# The bench takes twelve runs at most, so one run makes both commit sweeps.
CLOSURE_RUNS := +test=commit_reset +test=closure
CLOSURE_PATCHES := $(BIAS_PATCHES) eco/closure/rtl.patch eco/closure/tb.patch

.PHONY: eco-closure-design eco-closure-synth eco-closure eco-closure-equiv eco-closure-signoff eco-closure-checks

$(CLOSURE)/src.key: $(CLOSURE_PATCHES) FORCE
	$(call key,$(RTL_FILES) $(wildcard tb/*) $(CLOSURE_PATCHES) $(DESIGN_JSON),$(CLOSURE_RUNS))

$(CLOSURE)/design.json: $(CLOSURE)/src.key
	$(call eco_sources,$(CLOSURE_SRC),$(CLOSURE_PATCHES),$(CLOSURE_RUNS))
	@echo "== closure sources patched in $(CLOSURE_SRC)"

eco-closure-design: $(CLOSURE)/design.json

$(CLOSURE)/synth/synth.v: $(CLOSURE)/design.json $(SDC_FUNC) tools/synth.tcl tools/tools.mk flow/settings.tcl
	@echo "== synthesis of the closure revision"
	@mkdir -p $(CLOSURE)/synth
	@DESIGN_TOP=$(TOP) RTL_FILES="$(abspath $(CLOSURE_RTL))" SDC_FILE=$(SDC_FUNC) SYNTH_DIR=$(abspath $(CLOSURE)/synth) \
	  $(call run_synth,$(CLOSURE)/synth/synth.log) || { tail -20 $(CLOSURE)/synth/synth.log; rm -f $@; exit 1; }
	@grep -h "^cells\|^registers\|^area\|^worst slack" $(CLOSURE)/synth/synth.log

eco-closure-synth: $(CLOSURE)/synth/synth.v

# The change reads the routed bias block and the register record of the
# patched synthesis, which names the registers that the spare flops become.
$(CLOSURE_FLOW)/eco_closure.odb: $(BIAS_FLOW)/eco_bias.odb $(CLOSURE)/synth/synth.v flow/eco_closure.tcl flow/eco_closure_final.tcl flow/def_splice.py $(FLOW_COMMON)
	@mkdir -p $(CLOSURE_FLOW)
	@echo "== flow/eco_closure.tcl"
	@STAGE_IN=$(abspath $(BIAS_FLOW)/eco_bias.odb) STAGE_OUT=$(abspath $@) ECO_REGISTERS=$(abspath $(CLOSURE)/synth/registers.tsv) \
	  $(call run_stage,flow/eco_closure.tcl,$(CLOSURE_FLOW)/eco_closure.log) \
	  || { grep -h "STAGE FAIL\|ERROR\|Error" $(CLOSURE_FLOW)/eco_closure.log | tail -5; rm -f $@; exit 1; }
	@grep -h "^eco_closure:\|STAGE DONE" $(CLOSURE_FLOW)/eco_closure.log

$(CLOSURE_FLOW)/dms_eye.gds: $(CLOSURE_FLOW)/eco_closure.odb flow/gds_merge.py
	@echo "== GDS merge of the closure revision"
	@GDS_DEF=$(abspath $(CLOSURE_FLOW)/eco_closure.def) GDS_OUT=$(abspath $@) \
	  klayout -zz -r flow/gds_merge.py > $(CLOSURE_FLOW)/gds_merge.log 2>&1 || { tail -5 $(CLOSURE_FLOW)/gds_merge.log; exit 1; }
	@grep -h "^gds_merge" $(CLOSURE_FLOW)/gds_merge.log

eco-closure: $(CLOSURE_FLOW)/dms_eye.gds

eco-closure-equiv: $(CLOSURE_FLOW)/eco_closure.odb
	@RTL_FILES="$(abspath $(CLOSURE_RTL))" SYNTH_DIR=$(abspath $(CLOSURE)/synth) \
	  $(call run_equiv,$(abspath $(CLOSURE_FLOW)/eco_closure.v),$(abspath $(CLOSURE)/equiv))

eco-closure-signoff: eco-closure
	signoff run signoff/$(PRODUCT)_closure.toml -D build=$(BUILD) $(SIGNOFF_FLAGS)

eco-closure-checks: $(CLOSURE_FLOW)/eco_closure.odb
	@$(sim_gates) python3 scripts/scan_shift.py $(CLOSURE_FLOW)/eco_closure.v $(CLOSURE)/checks/scan_shift
	@$(sim_rtl) python3 scripts/reset_xcheck.py $(CLOSURE)/checks/reset_xcheck_rtl $(CLOSURE_RTL)
	@$(sim_gates) python3 scripts/reset_xcheck.py $(CLOSURE)/checks/reset_xcheck_routed $(CLOSURE_FLOW)/eco_closure.v

# HAND-OFF VIEWS
# Each revision's views come from its own routed database: layout, abstract,
# routed netlist, constraints by mode, pin order, and timing views and
# parasitics from one session per corner, timed with the functional
# constraints less their driving cells. The interface description of each
# revision is the base one with the revision's patches applied.
# The views are written under the design's top, dms_eye, the name that the
# sign-off judges. The full size delivers them so. A derivative's views are
# written into as_built/ first, and then into the revision's folder under the
# product's name, with each copy held to its source but for that name.
# $(call handoff_views,REVISION,ROUTED_BASENAME,GDS,DOC_PATCHES)
HANDOFF := $(BUILD)/handoff
VIEW_CORNERS := slow typical fast
VIEW_NAME := $(PRODUCT)
VIEWS_BUILT := $(HANDOFF)$(if $(filter-out $(TOP),$(VIEW_NAME)),/as_built)
define handoff_views
	@echo "== hand-off views of the $(1) revision"
	@rm -rf $(sort $(HANDOFF)/$(1) $(VIEWS_BUILT)/$(1)) && mkdir -p $(VIEWS_BUILT)/$(1)
	@cp $(3) $(VIEWS_BUILT)/$(1)/$(TOP).gds
	@cp $(2).v $(VIEWS_BUILT)/$(1)/$(TOP).v
	@cp doc/interface.rst $(VIEWS_BUILT)/$(1)/interface.rst
	@for p in $(4); do patch -s --no-backup-if-mismatch $(VIEWS_BUILT)/$(1)/interface.rst < $$p || exit 1; done
	@grep -v "^ *set_driving_cell" $(SDC_FUNC) > $(VIEWS_BUILT)/$(1)/views.sdc
	@for mode in func shift; do \
	  STAGE_IN=$(abspath $(2).odb) VIEW_DIR=$(abspath $(VIEWS_BUILT)/$(1)) VIEW_CORNER=slow \
	  VIEW_SDC=$(abspath constraints/$$mode.sdc) VIEW_SDC_OUT=$(abspath $(VIEWS_BUILT)/$(1))/$(TOP)_$$mode.sdc \
	  VIEW_WRITE="sdc $$([ $$mode = func ] && echo lef)" \
	  $(call run_stage,flow/handoff.tcl,$(VIEWS_BUILT)/$(1)/handoff_$$mode.log) || { tail -5 $(VIEWS_BUILT)/$(1)/handoff_$$mode.log; exit 1; }; \
	  grep -h "^handoff:" $(VIEWS_BUILT)/$(1)/handoff_$$mode.log; \
	done
	@for corner in $(VIEW_CORNERS); do \
	  STAGE_IN=$(abspath $(2).odb) VIEW_DIR=$(abspath $(VIEWS_BUILT)/$(1)) VIEW_CORNER=$$corner \
	  VIEW_SDC=$(abspath $(VIEWS_BUILT)/$(1))/views.sdc VIEW_WRITE=lib \
	  $(call run_stage,flow/handoff.tcl,$(VIEWS_BUILT)/$(1)/handoff_$$corner.log) || { tail -5 $(VIEWS_BUILT)/$(1)/handoff_$$corner.log; exit 1; }; \
	  grep -h "^handoff:" $(VIEWS_BUILT)/$(1)/handoff_$$corner.log; \
	done
	@python3 scripts/pin_order.py $(2).def $(VIEWS_BUILT)/$(1)/$(TOP)_pins.csv
	@rm -f $(VIEWS_BUILT)/$(1)/views.sdc
	$(if $(filter-out $(TOP),$(VIEW_NAME)),$(call handoff_rename,$(1)))
endef

# $(call handoff_rename,REVISION)
define handoff_rename
	@$${PYTHON_EXE:-python3} scripts/handoff_names.py rename $(VIEWS_BUILT)/$(1) $(HANDOFF)/$(1) $(TOP) $(VIEW_NAME)
	@$${PYTHON_EXE:-python3} scripts/handoff_names.py check $(VIEWS_BUILT)/$(1) $(HANDOFF)/$(1) $(TOP) $(VIEW_NAME) \
	  > $(VIEWS_BUILT)/$(1)/handoff_names.log; status=$$?; grep -h "FAIL\|PASS" $(VIEWS_BUILT)/$(1)/handoff_names.log; exit $$status
endef

.PHONY: handoff-base handoff-glint handoff-bias handoff-closure
handoff-base: $(FLOW)/dms_eye.gds
	$(call handoff_views,base,$(ROUTED),$(FLOW)/dms_eye.gds,)
handoff-glint: $(GLINT_FLOW)/dms_eye.gds
	$(call handoff_views,glint,$(GLINT_FLOW)/eco_glint,$(GLINT_FLOW)/dms_eye.gds,eco/glint/doc.patch)
handoff-bias: $(BIAS_FLOW)/dms_eye.gds
	$(call handoff_views,bias,$(BIAS_FLOW)/eco_bias,$(BIAS_FLOW)/dms_eye.gds,eco/glint/doc.patch eco/bias/doc.patch)
handoff-closure: $(CLOSURE_FLOW)/dms_eye.gds
	$(call handoff_views,closure,$(CLOSURE_FLOW)/eco_closure,$(CLOSURE_FLOW)/dms_eye.gds,eco/glint/doc.patch eco/bias/doc.patch eco/closure/doc.patch)

# Which views are equal between the revisions, by content.
handoff: handoff-base handoff-glint handoff-bias handoff-closure
	@python3 scripts/handoff_compare.py $(HANDOFF) base glint bias closure > $(HANDOFF)/compare.txt \
	  ; status=$$?; cat $(HANDOFF)/compare.txt; exit $$status

# BENCH AT SEVERAL LANE COUNTS
# The whole bench, every frame of every case against the model's records, on
# the RTL built with the 4 lanes of the build and with 7, 9 and 12, which do
# not divide 64, so the last pupil pass is merged. The builder clock checker
# and the gate checkers run with it, in CI and in make signoff.
# The 40 runs of the four lane counts share one pool of BENCH_LANES_JOBS
# runs at a time, each on one simulator thread, because a run gains nothing
# from more threads. A run still takes a little over one core with its
# compile, so seven at a time keep the bench within eight cores. The case
# runs, five to six minutes each, set the wall time. Each lane count keeps
# its logs in $(BUILD)/bench_lanes/LANES.
# BENCH_LANES_FLAGS=--cases=DIR runs the bench on other case files.
BENCH_LANES := 4 7 9 12
BENCH_LANES_JOBS ?= 7
BENCH_LANES_FLAGS ?=

LANE_RUNS := $(foreach lanes,4 5 6 7 8 9 10 11 12,bench-lanes-$(lanes))

.PHONY: bench-lanes $(LANE_RUNS)

bench-lanes $(LANE_RUNS): SIM_THREADS := 1

bench-lanes:
	@$(sim_rtl) python3 scripts/bench_lanes.py $(BUILD)/bench_lanes $(RTL_FILES) \
	  --lanes $(BENCH_LANES) --jobs $(BENCH_LANES_JOBS) $(BENCH_LANES_FLAGS)

$(LANE_RUNS): bench-lanes-%:
	@$(sim_rtl) python3 scripts/bench_lanes.py $(BUILD)/bench_lanes $(RTL_FILES) \
	  --lanes $* --jobs $(BENCH_LANES_JOBS) $(BENCH_LANES_FLAGS)

# KIT'S EXTRA DRC RULES ON THE ECO REVISIONS
.PHONY: drc-extra-glint drc-extra-bias drc-extra-closure
drc-extra-glint: $(GLINT_FLOW)/dms_eye.gds
	signoff run signoff/$(PRODUCT)_drc_extra.toml -D build=$(BUILD) -D variant=drc-extra-glint -D syn=eco_glint/synth \
	  -D layout=eco_glint/flow -D routed=eco_glint/flow/eco_glint --only drc --out $(BUILD)/signoff_drc_extra_glint

drc-extra-bias: $(BIAS_FLOW)/dms_eye.gds
	signoff run signoff/$(PRODUCT)_drc_extra.toml -D build=$(BUILD) -D variant=drc-extra-bias -D syn=eco_bias/synth \
	  -D layout=eco_bias/flow -D routed=eco_bias/flow/eco_bias --only drc --out $(BUILD)/signoff_drc_extra_bias

drc-extra-closure: $(CLOSURE_FLOW)/dms_eye.gds
	signoff run signoff/$(PRODUCT)_drc_extra.toml -D build=$(BUILD) -D variant=drc-extra-closure -D syn=eco_closure/synth \
	  -D layout=eco_closure/flow -D routed=eco_closure/flow/eco_closure --only drc --out $(BUILD)/signoff_drc_extra_closure

# PICTURES
# The routed base, and the closure change's region: its reconnected spares and
# the wires of the nets whose connections it changed.
pictures: $(FLOW)/final.png $(FLOW)/congestion.png $(CLOSURE_FLOW)/eco_closure_region.png

$(FLOW)/final.png: $(ROUTED).odb flow/picture.tcl
	@PICTURE_DEF=$(abspath $(ROUTED).def) PICTURE_PNG=$(abspath $@) $(call run_view,flow/picture.tcl,$(FLOW)/picture_final.log)

$(CLOSURE_FLOW)/eco_closure_region.png: $(CLOSURE_FLOW)/eco_closure.odb scripts/eco_picture.py
	@$${PYTHON_EXE:-python3} scripts/eco_picture.py $(CLOSURE_FLOW)/eco_closure.def $(CLOSURE_FLOW)/eco_closure_nets.txt $@

# PATH CLASSES
# The worst setup path of each class at the slow corner on the routed,
# extracted layout (SRAM read, SRAM write, register to register, ports and
# crossings), and the worst SRAM read stage by stage, for comparing products.
# The sign-off's reports keep five paths per group and the worst path per
# endpoint, which leave most classes out.
PATH_CLASSES := $(REPORTS)/path_classes.rpt

.PHONY: path-classes

$(PATH_CLASSES): private PNR_THREADS := 4
$(PATH_CLASSES): $(ROUTED).odb scripts/path_classes.tcl $(SDC_FUNC) signoff/$(PRODUCT).limits.toml
	@PATHS_DEF=$(abspath $(ROUTED).def) PATHS_SPEF=$(abspath $(ROUTED).slow.spef) PATHS_REPORT=$(abspath $@) \
	  $(call run_view,scripts/path_classes.tcl,$(basename $@).log) \
	  ; status=$$?; grep -h "^path_classes" $(basename $@).log; exit $$status

path-classes: $(PATH_CLASSES)

# LATE-CHANGE PATHS
# The path classes of each changed revision, with two more: the worst path
# through the change to a clk_core register, and the worst to an output port.
# The glint and bias changes are named by their added cells, the closure by
# the nets it rewires. Each revision's layout is extracted as the finish
# stage extracts the base, and timed at the slow corner with the sign-off's
# constraints.
# $(call late_paths,FLOW_DIR,STEM,THROUGH)
define late_paths
$(1)/$(2).slow.spef: $(1)/$(2).odb flow/extract.tcl flow/spef_scale.py
	@EXTRACT_DEF=$$(abspath $(1)/$(2).def) EXTRACT_SPEF=$$(abspath $(1)/$(2).spef) \
	  $$(call run_view,flow/extract.tcl,$(1)/$(2).extract.log) || { tail -5 $(1)/$(2).extract.log; exit 1; }
	@python3 flow/spef_scale.py $(1)/$(2).spef $$@ 1.12
$(1)/reports/path_classes.rpt: private PNR_THREADS := 4
$(1)/reports/path_classes.rpt: $(1)/$(2).slow.spef scripts/path_classes.tcl $$(SDC_FUNC) signoff/$$(PRODUCT).limits.toml
	@mkdir -p $$(dir $$@)
	@PATHS_DEF=$$(abspath $(1)/$(2).def) PATHS_SPEF=$$(abspath $$<) PATHS_REPORT=$$(abspath $$@) PATHS_THROUGH='$(3)' \
	  $$(call run_view,scripts/path_classes.tcl,$$(basename $$@).log) \
	  ; status=$$$$?; grep -h "^path_classes" $$(basename $$@).log; exit $$$$status
endef
GLINT_THROUGH ?= cells:eco_glint_*
BIAS_THROUGH ?= cells:eco_bias_*
CLOSURE_THROUGH ?= nets:$(abspath $(CLOSURE_FLOW))/eco_closure_nets.txt
$(eval $(call late_paths,$(GLINT_FLOW),eco_glint,$$(GLINT_THROUGH)))
$(eval $(call late_paths,$(BIAS_FLOW),eco_bias,$$(BIAS_THROUGH)))
$(eval $(call late_paths,$(CLOSURE_FLOW),eco_closure,$$(CLOSURE_THROUGH)))

.PHONY: late-paths
late-paths: $(GLINT_FLOW)/reports/path_classes.rpt $(BIAS_FLOW)/reports/path_classes.rpt $(CLOSURE_FLOW)/reports/path_classes.rpt
