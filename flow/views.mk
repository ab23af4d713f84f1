# hand-off views of the top for chip integration: one set from the final
# databases and one from the ECO databases, in $(BUILD)/views/SET
VIEWS = $(BUILD)/views
view_corners = slow typical fast
view_macro_lefs = $(foreach macro,fakeregfile_64x64 fakeregfile_128x64,$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)

# The views read databases and never name one as a prerequisite, so that
# no stage can rerun for them. A missing file stops the set.
view_inputs = $(addprefix $(BUILD)/fdeq/$(1),.odb .def .gds .lyt .v $(foreach corner,$(view_corners),_$(corner).spef)) \
  $(addprefix $(BUILD)/fdeq_part/$(1),.odb .gds .v $(foreach corner,$(view_corners),_$(corner).spef)) \
  $(addprefix $(BUILD)/fdeq_part/$(2)/,inputs fdeq_part.lef $(foreach corner,$(view_corners),fdeq_part_$(corner).lib))

# $(1) set, $(2) log name, $(3) script, $(4) environment
define view_session
	@echo "views $(1): $(2)"
	@LEVEL=fdeq BUILD_DIR=$(BUILD)/fdeq THREADS=$(THREADS) $(4) \
	  /usr/bin/time -f "%e s %M kB" -o $(VIEWS)/logs/$(1)/$(2).time $(call openroad,$(3)) \
	  > $(VIEWS)/logs/$(1)/$(2).log 2>&1 \
	  || { tail -n 30 $(VIEWS)/logs/$(1)/$(2).log; echo "views $(1): $(2) failed, see $(VIEWS)/logs/$(1)/$(2).log"; exit 1; }
endef

# $(1) set, $(2) log name, $(3) command
define view_step
	@/usr/bin/time -f "%e s %M kB" -o $(VIEWS)/logs/$(1)/$(2).time $(3) > $(VIEWS)/logs/$(1)/$(2).log 2>&1 \
	  || { cat $(VIEWS)/logs/$(1)/$(2).log; echo "views $(1): $(2) failed"; exit 1; }
	@sed 's/^/views $(1): /' $(VIEWS)/logs/$(1)/$(2).log
endef

# $(1) set, $(2) database, $(3) partition views, $(4) mode, $(5) corner
view_constraints = $(call view_session,$(1),constraints_$(4)_$(5),flow/views/constraints.tcl,\
  VIEW_SOURCE=$(BUILD)/fdeq/$(2).odb VIEW_ABSTRACT=$(BUILD)/fdeq_part/$(3) VIEW_CORNER=$(5) \
  VIEW_SDC=constraints/fdeq_$(4).sdc VIEW_OUTPUT=$(VIEWS)/work/$(1)/$(4)_$(5).sdc \
  VIEW_ARRIVALS=$(VIEWS)/work/$(1)/$(4)_$(5).arrivals VIEW_SLEWS=$(VIEWS)/work/$(1)/$(4)_$(5).slews)

view_resolve = $(call view_step,$(1),resolve_$(3),python3 flow/views/resolve_sdc.py resolve \
  --slow $(VIEWS)/work/$(1)/$(3)_slow.sdc --fast $(VIEWS)/work/$(1)/$(3)_fast.sdc \
  --slow-arrivals $(VIEWS)/work/$(1)/$(3)_slow.arrivals --fast-arrivals $(VIEWS)/work/$(1)/$(3)_fast.arrivals \
  --mode $(3) --database $(BUILD)/fdeq/$(2).odb --output $(VIEWS)/$(1)/fdeq_$(3).sdc)

# $(1) set, $(2) database, $(3) partition views, $(4) corner, $(5) environment,
# $(6) further options of the derating step
define view_timing
	$(call view_step,$(1),model_sdc_$(4),python3 flow/views/resolve_sdc.py model --sdc $(VIEWS)/$(1)/fdeq_func.sdc \
	  --slews $(VIEWS)/work/$(1)/func_$(4).slews --output $(VIEWS)/work/$(1)/model_$(4).sdc)
	$(call view_session,$(1),timing_$(4),flow/views/timing.tcl,\
	  VIEW_SOURCE=$(BUILD)/fdeq/$(2).odb VIEW_ABSTRACT=$(BUILD)/fdeq_part/$(3) VIEW_CORNER=$(4) \
	  VIEW_MODEL_SDC=$(VIEWS)/work/$(1)/model_$(4).sdc VIEW_MODEL=$(VIEWS)/work/$(1)/fdeq_$(4)_nominal.lib \
	  VIEW_CHECKS=$(VIEWS)/work/$(1)/checks_$(4).txt VIEW_OUTPUTS=$(VIEWS)/work/$(1)/outputs_$(4).txt \
	  VIEW_CAPACITANCES=$(VIEWS)/work/$(1)/capacitances_$(4).txt $(5))
	$(call view_step,$(1),derate_$(4),python3 flow/views/derate_model.py --model $(VIEWS)/work/$(1)/fdeq_$(4)_nominal.lib \
	  --checks $(VIEWS)/work/$(1)/checks_$(4).txt \
	  --capacitances $(VIEWS)/work/$(1)/capacitances_$(4).txt --database $(BUILD)/fdeq/$(2).odb --output $(VIEWS)/$(1)/fdeq_$(4).lib $(6))
endef

# $(1) set, $(2) database of both levels, $(3) partition views, $(4) target that builds them
define views_set
	@missing=0; for file in $(call view_inputs,$(2),$(3)); do \
	  [ -s $$file ] || { echo "views $(1): $$file is missing"; missing=1; }; \
	done; \
	[ $$missing = 0 ] || { echo "views $(1): build the databases first ($(4)); views runs no stage"; exit 1; }
	@grep -q "^$$(sha1sum < $(BUILD)/fdeq_part/$(2).odb | cut -d' ' -f1)  .*fdeq_part/$(2)\.odb$$" $(BUILD)/fdeq_part/$(3)/inputs \
	  || { echo "views $(1): $(BUILD)/fdeq_part/$(3) was not written from $(BUILD)/fdeq_part/$(2).odb"; exit 1; }
	@rm -rf $(VIEWS)/$(1) $(VIEWS)/work/$(1) $(VIEWS)/logs/$(1)
	@mkdir -p $(VIEWS)/$(1) $(VIEWS)/work/$(1) $(VIEWS)/logs/$(1)

	$(call view_constraints,$(1),$(2),$(3),func,slow)
	$(call view_constraints,$(1),$(2),$(3),func,typical)
	$(call view_constraints,$(1),$(2),$(3),func,fast)
	$(call view_constraints,$(1),$(2),$(3),shift,slow)
	$(call view_constraints,$(1),$(2),$(3),shift,fast)
	$(call view_resolve,$(1),$(2),func)
	$(call view_resolve,$(1),$(2),shift)

	$(call view_timing,$(1),$(2),$(3),slow,VIEW_LEF=$(VIEWS)/work/$(1)/fdeq_abstract.lef)
	$(call view_timing,$(1),$(2),$(3),typical)
	$(call view_timing,$(1),$(2),$(3),fast,,--early-outputs $(VIEWS)/work/$(1)/outputs_fast.txt)
	$(call view_step,$(1),lef,python3 flow/views/abstract_lef.py --lef $(VIEWS)/work/$(1)/fdeq_abstract.lef \
	  --def $(BUILD)/fdeq/$(2).def --output $(VIEWS)/$(1)/fdeq.lef)

	$(call view_step,$(1),gds,$(PYTHON_EXE) flow/views/merge_gds.py --top $(BUILD)/fdeq/$(2).gds \
	  --partition $(BUILD)/fdeq_part/$(2).gds --tech $(BUILD)/fdeq/$(2).lyt $(addprefix --macro-lef ,$(view_macro_lefs)) \
	  --netlist $(BUILD)/fdeq/$(2).v --netlist $(BUILD)/fdeq_part/$(2).v --output $(VIEWS)/$(1)/fdeq.gds)

	@cp $(BUILD)/fdeq/$(2).v $(VIEWS)/$(1)/fdeq.v
	@cp $(BUILD)/fdeq_part/$(2).v $(VIEWS)/$(1)/fdeq_part.v
	@$(foreach corner,$(view_corners),cp $(BUILD)/fdeq/$(2)_$(corner).spef $(VIEWS)/$(1)/fdeq_$(corner).spef;) true
	@$(foreach corner,$(view_corners),cp $(BUILD)/fdeq_part/$(2)_$(corner).spef $(VIEWS)/$(1)/fdeq_part_$(corner).spef;) true
	@cp $(BUILD)/fdeq_part/$(3)/fdeq_part.lef $(foreach corner,$(view_corners),$(BUILD)/fdeq_part/$(3)/fdeq_part_$(corner).lib) $(VIEWS)/$(1)/
	@python3 flow/views/manifest.py $(VIEWS)/$(1) \
	  $(foreach file,fdeq.gds fdeq.lef $(foreach corner,$(view_corners),fdeq_$(corner).lib) fdeq.v fdeq_func.sdc fdeq_shift.sdc \
	    $(foreach corner,$(view_corners),fdeq_$(corner).spef),$(file):fdeq:$(BUILD)/fdeq/$(2).odb) \
	  $(foreach file,fdeq_part.v fdeq_part.lef $(foreach corner,$(view_corners),fdeq_part_$(corner).lib fdeq_part_$(corner).spef),\
	    $(file):fdeq_part:$(BUILD)/fdeq_part/$(2).odb)

	@echo "views $(1): read-back check"
	@/usr/bin/time -f "%e s %M kB" -o $(VIEWS)/logs/$(1)/check.time python3 scripts/views_check.py $(VIEWS)/$(1) \
	  --work $(VIEWS)/work/$(1)/check --threads $(THREADS) 2>&1 | tee $(VIEWS)/logs/$(1)/check.log
endef

.PHONY: views views-final views-eco views-help
views:
	@$(MAKE) --no-print-directory views-final
	@$(MAKE) --no-print-directory views-eco

views-final:
	$(call views_set,final,6_final,abstract,make fdeq-final fdeq_part-abstract)

views-eco:
	$(call views_set,eco,7_eco,abstract_eco,make fdeq-eco)

help: views-help
views-help:
	@echo "make views            hand-off views of fdeq from the final and ECO databases in $(VIEWS) (views-final, views-eco)"
