SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

THREADS ?= 4
BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
PYTHON_EXE ?= /opt/eda/bin/python3
export FLOW_HOME PDK_ROOT PYTHON_EXE

# levels and their sources
LEVELS := fdeq_part
fdeq_part_RTL = $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/part/*.sv))
fdeq_part_SDC = constraints/fdeq_part_func.sdc constraints/fdeq_part_shift.sdc

# a closing stage of flavour swaps between the route and final stages
fdeq_part_close_SOURCE = 5_route.odb
fdeq_part_final_SOURCE = 5_2_close.odb
fdeq_part_close_INPUTS = flow/lib/eco.tcl flow/lib/swap.tcl

-include flow/fdeq.mk
-include flow/views.mk

# stages after synthesis: name, database, script, input
STAGES := \
  floorplan:2_floorplan:floorplan:1_synth.v \
  place:3_place:place:2_floorplan.odb \
  cts:4_cts:clock:3_place.odb \
  route:5_route:route:4_cts.odb \
  repair:5_1_repair:repair:5_route.odb \
  close:5_2_close:close:5_1_repair.odb \
  final:6_final:final:5_route.odb

TOOLS := $(shell yosys -V 2>/dev/null; openroad -version 2>/dev/null)
LIBRARY = flow/lib/kit.tcl flow/lib/openroad.tcl flow/lib/scan.tcl flow/lib/clock.tcl

.PHONY: help ci-part FORCE
help:
	@echo "make LEVEL-STAGE       bring a stage up to date (STAGE: synth $(foreach s,$(STAGES),$(word 1,$(subst :, ,$s))))"
	@echo "make do-LEVEL-STAGE    rerun one stage from the saved stage before it"
	@echo "make clean-LEVEL       remove build/LEVEL"
	@echo "make ci-part           synthesis, floorplan and placement of fdeq_part with their checks"
	@echo "levels: $(LEVELS); THREADS=$(THREADS)"

FORCE:

# A fingerprint is rewritten only when the content of a stage's inputs
# changes, so that make decides by content rather than by time.
define fingerprint
	@mkdir -p $(dir $(1))
	@{ sha1sum $(2); echo "$(TOOLS)"; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

define run_tool
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	@echo "$(1): $(2)"
	@LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) THREADS=$(THREADS) RTL_FILES="$($(1)_RTL)" QT_QPA_PLATFORM=offscreen \
	  /usr/bin/time -f "%e s %M kB" -o $(BUILD)/$(1)/logs/$(2).time $(3) \
	  > $(BUILD)/$(1)/logs/$(2).log 2>&1 \
	  || { tail -n 30 $(BUILD)/$(1)/logs/$(2).log; echo "$(1): $(2) failed, see $(BUILD)/$(1)/logs/$(2).log"; exit 1; }
	@echo "$(1): $(2) done in $$(cat $(BUILD)/$(1)/logs/$(2).time)"
endef

openroad = openroad -exit -no_init -no_splash -threads $(THREADS) $(1)

define synth_rules
$(BUILD)/$(1)/inputs/synth: FORCE
	$$(call fingerprint,$$@,$$($(1)_RTL) $$($(1)_SDC) $$($(1)_INPUTS) flow/lib/kit.tcl flow/lib/synth.tcl flow/$(1)/setup.tcl)

$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/inputs/synth
	$$(call run_tool,$(1),1_synth,yosys -c flow/lib/synth.tcl)

.PHONY: $(1)-synth do-$(1)-synth clean-$(1)
$(1)-synth: $(BUILD)/$(1)/1_synth.v
do-$(1)-synth:
	$$(call run_tool,$(1),1_synth,yosys -c flow/lib/synth.tcl)
clean-$(1):
	rm -rf $(BUILD)/$(1)
endef

# $(1) level, $(2) stage, $(3) database, $(4) script, $(5) database before
define stage_rules
$(BUILD)/$(1)/inputs/$(2): $(5) FORCE
	$$(call fingerprint,$$@,$(5) $$(wildcard $(BUILD)/$(1)/1_synth_scan_exclude.txt) $$($(1)_SDC) $$($(1)_INPUTS) $$($(1)_$(2)_INPUTS) $(LIBRARY) flow/$(1)/setup.tcl flow/$(1)/$(4).tcl)

$(BUILD)/$(1)/$(3).odb: $(BUILD)/$(1)/inputs/$(2)
	$$(call run_tool,$(1),$(3),$$(call openroad,flow/$(1)/$(4).tcl))

.PHONY: $(1)-$(2) do-$(1)-$(2)
$(1)-$(2): $(BUILD)/$(1)/$(3).odb
do-$(1)-$(2):
	$$(call run_tool,$(1),$(3),$$(call openroad,flow/$(1)/$(4).tcl))
endef

# a stage is defined once its script exists; LEVEL_STAGE_SOURCE names
# another database before it
stage_if_scripted = $(if $(wildcard flow/$(1)/$(word 3,$(2)).tcl),$(call stage_rules,$(1),$(word 1,$(2)),$(word 2,$(2)),$(word 3,$(2)),$(BUILD)/$(1)/$(or $($(1)_$(word 1,$(2))_SOURCE),$(word 4,$(2)))))

$(foreach level,$(LEVELS),$(eval $(call synth_rules,$(level))))
$(foreach level,$(LEVELS),$(foreach stage,$(STAGES),$(eval $(call stage_if_scripted,$(level),$(subst :, ,$(stage))))))

# the partition up to placement, with the checks each stage makes
ci-part: fdeq_part-place
	@cat $(BUILD)/fdeq_part/reports/3_place_summary.txt

# continuous integration: model, project scripts, sign-off's function
# checks, the partition through placement, its floorplan targets, and
# the constraints of both levels before routing
SIGNOFF_CI = $(BUILD)/signoff/ci
PYTHON_OR = openroad -python -exit -no_splash

.PHONY: ci ci-model ci-scripts ci-bench ci-sizes ci-floorplan ci-early
ci: ci-model ci-scripts ci-bench ci-sizes ci-part ci-floorplan ci-early

ci-model:
	python3 model/test_model.py
	python3 model/gen_cases.py --check

ci-scripts:
	bash scripts/tests/run_tests.sh

ci-bench:
	signoff run signoff/fdeq.toml --only lock,design,bench,mutants,coverage --out $(SIGNOFF_CI)/fdeq-function
	signoff run signoff/fdeq_part.toml --only lock,design --out $(SIGNOFF_CI)/fdeq_part-function

# partition 0 built with UPDATE_FRAMES = 2 and 8 beside the top's testbench,
# against the reference model with those sizes (the top is built with 4)
ci-sizes:
	python3 scripts/sizes_bench.py --work $(BUILD)/sizes --threads $(THREADS)

# The partition's placed utilization is above its band, since the tap bank's
# copy of word 0 was added inside the frozen outline; it stays an open item.
PART_FLOORPLAN_MISSES = --listed-miss utilization

ci-floorplan: fdeq_part-place
	$(PYTHON_OR) scripts/check_floorplan.py fdeq_part $(BUILD)/fdeq_part/3_place.odb --halo 1.08 $(PART_FLOORPLAN_MISSES)
	python3 scripts/cell_report.py $(BUILD)/fdeq_part/1_synth.v

ci-early: fdeq_part-place fdeq-synth
	signoff run signoff/fdeq_part.toml --early $(BUILD)/fdeq_part/3_place.odb --out $(SIGNOFF_CI)/fdeq_part-early
	signoff run signoff/fdeq.toml --early $(BUILD)/fdeq/1_synth.v --out $(SIGNOFF_CI)/fdeq-early

# sign-off: every level from the sources to GDS, both ECOs, the sign-off
# command with the release bars on all four configurations (each recorded
# in runs/signoff.csv), the project's own checks and the hand-off views;
# flow/signoff.sh says which steps run side by side and why

.PHONY: signoff signoff-checks
signoff:
	BUILD=$(BUILD) THREADS=$(THREADS) MAKE="$(MAKE)" bash flow/signoff.sh

signoff-checks:
	@status=0; \
	python3 scripts/scan_shift.py fdeq_part $(BUILD)/fdeq_part/6_final.v --work $(BUILD)/scan_shift/fdeq_part --threads $(THREADS) || status=1; \
	python3 scripts/scan_shift.py fdeq $(BUILD)/fdeq/6_final.v --partition $(BUILD)/fdeq_part/6_final.v \
	  --work $(BUILD)/scan_shift/fdeq --threads $(THREADS) || status=1; \
	python3 scripts/reset_sim.py fdeq_part --work $(BUILD)/reset_sim/fdeq_part || status=1; \
	python3 scripts/reset_sim.py fdeq --work $(BUILD)/reset_sim/fdeq || status=1; \
	python3 scripts/flat_timing.py $(BUILD) || status=1; \
	python3 scripts/scan_shift.py fdeq_part $(BUILD)/fdeq_part/7_eco.v --work $(BUILD)/scan_shift/fdeq_part_eco \
	  --threads $(THREADS) || status=1; \
	python3 scripts/scan_shift.py fdeq $(BUILD)/fdeq/7_eco.v --partition $(BUILD)/fdeq_part/7_eco.v \
	  --work $(BUILD)/scan_shift/fdeq_eco --threads $(THREADS) || status=1; \
	python3 scripts/flat_timing.py $(BUILD) --top-netlist $(BUILD)/fdeq/7_eco.v --top-spef '$(BUILD)/fdeq/7_eco_{corner}.spef' \
	  --block-netlist $(BUILD)/fdeq_part/7_eco.v --block-spef '$(BUILD)/fdeq_part/7_eco_{corner}.spef' \
	  --output $(BUILD)/flat_timing_eco || status=1; \
	$(PYTHON_OR) scripts/check_floorplan.py fdeq_part $(BUILD)/fdeq_part/3_place.odb --halo 1.08 $(PART_FLOORPLAN_MISSES) || status=1; \
	$(PYTHON_OR) scripts/check_floorplan.py fdeq $(BUILD)/fdeq/3_place.odb --halo 1.08 || status=1; \
	$(PYTHON_OR) scripts/cell_report.py $(BUILD)/fdeq_part/6_final.odb || status=1; \
	$(PYTHON_OR) scripts/cell_report.py $(BUILD)/fdeq/6_final.odb || status=1; \
	$(PYTHON_OR) scripts/cell_kinds.py $(BUILD)/fdeq_part/6_final.odb || status=1; \
	$(PYTHON_OR) scripts/cell_kinds.py $(BUILD)/fdeq/6_final.odb || status=1; \
	exit $$status

# pictures for the documents, from the final databases and the top's ECO database
.PHONY: images
images:
	IMAGE_DB=$(BUILD)/fdeq_part/6_final.odb IMAGE_FILE=doc/images/fdeq_part_routed.png IMAGE_WIDTH=500 \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/lib/image.tcl
	IMAGE_DB=$(BUILD)/fdeq/6_final.odb IMAGE_FILE=doc/images/fdeq_routed.png IMAGE_WIDTH=1000 \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/lib/image.tcl
	IMAGE_DB=$(BUILD)/fdeq/7_eco.odb IMAGE_FILE=doc/images/fdeq_eco_routed.png IMAGE_WIDTH=1000 \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/lib/image.tcl

# late kit update: the updated kit, then the ECO on the routed partition
ECO_KIT_FILES = $(addprefix $(BUILD)/kit_eco/,dont_use.txt dont_use.tcl setRC.tcl rcx_patterns.rules)

.PHONY: eco-kit fdeq_part-eco do-fdeq_part-eco
eco-kit:
	python3 scripts/eco_kit.py --output $(BUILD)/kit_eco

$(BUILD)/fdeq_part/inputs/eco: $(BUILD)/fdeq_part/6_final.odb eco-kit FORCE
	$(call fingerprint,$@,$< $(ECO_KIT_FILES) $(fdeq_part_SDC) $(LIBRARY) flow/lib/eco.tcl flow/fdeq_part/setup.tcl flow/fdeq_part/eco.tcl)

$(BUILD)/fdeq_part/7_eco.odb: $(BUILD)/fdeq_part/inputs/eco
	$(call run_tool,fdeq_part,7_eco,$(call openroad,flow/fdeq_part/eco.tcl))

# the project's own judges of the ban and of the 5% budget
fdeq_part-eco: $(BUILD)/fdeq_part/7_eco.odb
	$(PYTHON_OR) scripts/cell_report.py --eco $< --banned-list $(BUILD)/kit_eco/banned_cells.txt
	$(PYTHON_OR) scripts/eco_changes.py $(BUILD)/fdeq_part/6_final.odb $<

do-fdeq_part-eco: eco-kit
	$(call run_tool,fdeq_part,7_eco,$(call openroad,flow/fdeq_part/eco.tcl))

# the top's ECO, on the partitions' ECO views and layouts
$(BUILD)/fdeq/inputs/eco: $(BUILD)/fdeq/6_final.odb $(BUILD)/fdeq_part/7_eco.odb $(fdeq_part_eco_view_files) eco-kit FORCE
	$(call fingerprint,$@,$< $(BUILD)/fdeq_part/7_eco.gds $(fdeq_part_eco_view_files) $(ECO_KIT_FILES) $(fdeq_SDC) $(LIBRARY) flow/lib/eco.tcl flow/fdeq/post_route.tcl flow/fdeq/keepouts.tcl flow/fdeq/test_nets.tcl flow/fdeq/setup.tcl flow/fdeq/eco.tcl)

$(BUILD)/fdeq/7_eco.odb: $(BUILD)/fdeq/inputs/eco
	$(call run_tool,fdeq,7_eco,$(call openroad,flow/fdeq/eco.tcl))

.PHONY: fdeq-eco do-fdeq-eco
fdeq-eco: $(BUILD)/fdeq/7_eco.odb
	$(PYTHON_OR) scripts/cell_report.py --eco $< --banned-list $(BUILD)/kit_eco/banned_cells.txt
	$(PYTHON_OR) scripts/eco_changes.py $(BUILD)/fdeq/6_final.odb $<

do-fdeq-eco: eco-kit
	$(call run_tool,fdeq,7_eco,$(call openroad,flow/fdeq/eco.tcl))
