HANDOFF_DIR ?= build/handoff
HANDOFF_THREADS ?= $(FLOW_THREADS)
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift

# routed databases
# One that exists is named by its absolute path, which no stage rule matches, so that an edited flow input
# cannot start a rebuild of the stages from here. A missing one is built by its stages as usual.
handoff_database = $(CURDIR)/build/$(1)/6_final.odb

$(CURDIR)/build/%/6_final.odb:
	$(MAKE) --no-print-directory build/$*/6_final.odb

# run one session: level, script, log name, settings for the script
handoff_session = mkdir -p $(HANDOFF_DIR)/$(1)/work && \
  $(4) DPM_SETTINGS=flow/$(1).tcl DPM_BUILD=build/$(1) DPM_VIEWS=$(HANDOFF_DIR)/$(1) \
  PLATFORM_DIR=$(CURDIR)/$(FLOW_PLATFORM) openroad -no_init -exit -threads $(HANDOFF_THREADS) $(2) \
  > $(HANDOFF_DIR)/$(1)/work/$(3).log 2>&1 || { tail -n 30 $(HANDOFF_DIR)/$(1)/work/$(3).log; exit 1; }

# views of one level
define handoff_level
HANDOFF_VIEWS += $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.gds .v .spef .lef $(HANDOFF_CORNERS:%=_%.lib) \
  $(HANDOFF_MODES:%=_%.sdc))

# layout, netlist and parasitics as the final step wrote them
$(addprefix $(HANDOFF_DIR)/$(1)/$(1),.gds .v .spef): $(HANDOFF_DIR)/$(1)/$(1).%: $(call handoff_database,$(1))
	mkdir -p $$(@D)
	cp build/$(1)/6_final.$$* $$@

$(HANDOFF_DIR)/$(1)/$(1).lef: $(call handoff_database,$(1)) flow/handoff_lef.tcl flow/$(1).tcl
	$$(call handoff_session,$(1),flow/handoff_lef.tcl,lef)

# The timing models are written from the functional SDC without the port driving cell and the output
# load, which write_timing_model would otherwise count into every arc: with the 10 fF load, the partition's
# clock-to-output at FF came out 13 ps late at the top's own load (views of route-part-h).
$(HANDOFF_DIR)/$(1)/work/liberty.sdc: constraints/$(1)_func.sdc
	mkdir -p $$(@D)
	sed -e '/set_driving_cell/d' -e '/set_load/d' $$< > $$@

$(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/$(1)/$(1)_%.lib): $(HANDOFF_DIR)/$(1)/$(1)_%.lib: $(call handoff_database,$(1)) \
  $(HANDOFF_DIR)/$(1)/work/liberty.sdc flow/handoff_liberty.tcl flow/view_constraints.tcl flow/handoff_timing.tcl flow/$(1).tcl
	$$(call handoff_session,$(1),flow/handoff_liberty.tcl,liberty_$$*,DPM_CORNER=$$*)

$(HANDOFF_MODES:%=$(HANDOFF_DIR)/$(1)/$(1)_%.sdc): $(HANDOFF_DIR)/$(1)/$(1)_%.sdc: $(call handoff_database,$(1)) \
  constraints/$(1)_%.sdc $(wildcard constraints/$(1)_func_*.sdc) flow/handoff_sdc.tcl flow/handoff_timing.tcl flow/$(1).tcl
	$$(call handoff_session,$(1),flow/handoff_sdc.tcl,sdc_$$*,DPM_MODE=$$*)
endef

$(foreach level,dpm_part dpm_top,$(eval $(call handoff_level,$(level))))

# The top's timing views read the partition's.
$(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/dpm_top/dpm_top_%.lib): $(HANDOFF_DIR)/dpm_top/dpm_top_%.lib: \
  $(HANDOFF_DIR)/dpm_part/dpm_part_%.lib
$(HANDOFF_MODES:%=$(HANDOFF_DIR)/dpm_top/dpm_top_%.sdc): $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/dpm_part/dpm_part_%.lib)

handoff: $(HANDOFF_VIEWS)
