LEVELS += fdeq
fdeq_RTL = $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/macros/*.sv)) $(sort $(wildcard rtl/part/*.sv)) $(sort $(wildcard rtl/top/*.sv))
fdeq_SDC = constraints/fdeq_func.sdc constraints/fdeq_shift.sdc

# a repair round on the routed database and a closing stage of flavour
# swaps between the route and final stages
fdeq_final_SOURCE = 5_2_close.odb
fdeq_place_INPUTS = flow/fdeq/post_route.tcl
fdeq_route_INPUTS = flow/fdeq/post_route.tcl
fdeq_repair_INPUTS = flow/fdeq/post_route.tcl
fdeq_close_INPUTS = flow/fdeq/post_route.tcl flow/lib/eco.tcl flow/lib/swap.tcl
fdeq_eco_INPUTS = flow/fdeq/post_route.tcl

# partition views, from its final database, and after the kit update
# from its ECO database
fdeq_part_views = $(BUILD)/fdeq_part/abstract
fdeq_part_view_source = $(BUILD)/fdeq_part/6_final.odb
fdeq_part_view_files = $(fdeq_part_views)/fdeq_part.lef $(foreach corner,slow typical fast,$(fdeq_part_views)/fdeq_part_$(corner).lib)
fdeq_part_eco_views = $(BUILD)/fdeq_part/abstract_eco
fdeq_part_eco_view_source = $(BUILD)/fdeq_part/7_eco.odb
fdeq_part_eco_view_files = $(fdeq_part_eco_views)/fdeq_part.lef $(foreach corner,slow typical fast,$(fdeq_part_eco_views)/fdeq_part_$(corner).lib)
# The stage fingerprints read every input of a level, synthesis too, so the views
# enter them once they exist and are made ahead of the floorplan.
fdeq_INPUTS = $(wildcard $(fdeq_part_view_files))

# one session a corner, so that no view takes another corner's clock-to-output;
# $(1) corner, $(2) 1 to write the LEF, $(3) source database, $(4) folder
define fdeq_part_view
	@mkdir -p $(4)/logs
	@echo "fdeq_part: $(1) view from $(3)"
	@LEVEL=fdeq_part BUILD_DIR=$(BUILD)/fdeq_part THREADS=$(THREADS) VIEW_SOURCE=$(3) \
	  VIEW_DIR=$(4) VIEW_CORNER=$(1) VIEW_LEF=$(2) \
	  /usr/bin/time -f "%e s %M kB" -o $(4)/logs/$(1).time \
	  $(call openroad,flow/fdeq/abstract.tcl) > $(4)/logs/$(1).log 2>&1 \
	  || { tail -n 30 $(4)/logs/$(1).log; echo "fdeq_part: $(1) view failed"; exit 1; }
endef

$(fdeq_part_views)/inputs: $(fdeq_part_view_source) FORCE
	$(call fingerprint,$@,$(fdeq_part_view_source) flow/fdeq/abstract.tcl flow/fdeq_part/setup.tcl $(fdeq_part_SDC) $(LIBRARY))

$(fdeq_part_eco_views)/inputs: $(fdeq_part_eco_view_source) FORCE
	$(call fingerprint,$@,$(fdeq_part_eco_view_source) flow/fdeq/abstract.tcl flow/fdeq_part/setup.tcl $(fdeq_part_SDC) $(LIBRARY))

$(foreach kind,fdeq_part fdeq_part_eco,$(eval \
$$($(kind)_views)/fdeq_part_slow.lib: $$($(kind)_views)/inputs ; \
	$$(call fdeq_part_view,slow,1,$$($(kind)_view_source),$$($(kind)_views))))
$(foreach kind,fdeq_part fdeq_part_eco,$(eval \
$$($(kind)_views)/fdeq_part_typical.lib: $$($(kind)_views)/inputs ; \
	$$(call fdeq_part_view,typical,0,$$($(kind)_view_source),$$($(kind)_views))))
$(foreach kind,fdeq_part fdeq_part_eco,$(eval \
$$($(kind)_views)/fdeq_part_fast.lib: $$($(kind)_views)/inputs ; \
	$$(call fdeq_part_view,fast,0,$$($(kind)_view_source),$$($(kind)_views))))

$(fdeq_part_views)/fdeq_part.lef: $(fdeq_part_views)/fdeq_part_slow.lib
$(fdeq_part_eco_views)/fdeq_part.lef: $(fdeq_part_eco_views)/fdeq_part_slow.lib

$(BUILD)/fdeq/inputs/floorplan: $(fdeq_part_view_files)

.PHONY: fdeq_part-abstract fdeq_part-abstract-eco
fdeq_part-abstract: $(fdeq_part_view_files)
fdeq_part-abstract-eco: $(fdeq_part_eco_view_files)

# feed points of the chip's supply array on the top's M9 straps
flow/fdeq/feed_points.toml: $(BUILD)/fdeq/2_floorplan.odb flow/fdeq/feed_points.tcl
	@LEVEL=fdeq BUILD_DIR=$(BUILD)/fdeq THREADS=$(THREADS) FEED_POINTS=$@ \
	  $(call openroad,flow/fdeq/feed_points.tcl) > $(BUILD)/fdeq/logs/feed_points.log 2>&1 \
	  || { tail -n 30 $(BUILD)/fdeq/logs/feed_points.log; exit 1; }

.PHONY: fdeq-feed-points
fdeq-feed-points: flow/fdeq/feed_points.toml
