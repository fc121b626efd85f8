# hand-off set of one revision's flow folder, for example make handoff FLOW=build/eco1/flow
HANDOFF_OUT = $(FLOW)/handoff
HANDOFF_LOGS = $(FLOW)/logs/handoff
HANDOFF_MODES := func shift
HANDOFF_THREADS ?= 2
HANDOFF_OPENROAD = openroad -exit -no_init -threads $(HANDOFF_THREADS)
handoff_run = mkdir -p $(HANDOFF_LOGS) $(@D) && \
  { $(2) > $(HANDOFF_LOGS)/$(1).log 2>&1 || { tail -20 $(HANDOFF_LOGS)/$(1).log; rm -f $@; exit 1; }; }

HANDOFF_LIBERTY := $(foreach corner,$(CORNERS),$(HANDOFF_OUT)/prml_$(corner).lib)
HANDOFF_SPEF := $(foreach corner,$(CORNERS),$(HANDOFF_OUT)/prml_$(corner).spef)
HANDOFF_SDC := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_OUT)/prml_$(mode).sdc) $(HANDOFF_OUT)/prml_common.tcl
HANDOFF_TIMING := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(CORNERS),$(HANDOFF_OUT)/timing/$(mode)_$(corner).txt))
HANDOFF_FILES := $(HANDOFF_OUT)/prml.gds $(HANDOFF_OUT)/prml.lef $(HANDOFF_OUT)/prml.v \
  $(HANDOFF_LIBERTY) $(HANDOFF_SPEF) $(HANDOFF_SDC) $(HANDOFF_TIMING)

handoff: $(HANDOFF_FILES) $(HANDOFF_OUT)/liberty_corners.txt

# layout, abstract and netlist
$(HANDOFF_OUT)/prml.gds: $(FLOW)/final.gds
	mkdir -p $(@D) && cp $< $@

$(HANDOFF_OUT)/prml.lef: $(FLOW)/final.odb flow/abstract.tcl
	$(call handoff_run,abstract,FINAL_DB=$< ABSTRACT_LEF=$@ $(HANDOFF_OPENROAD) flow/abstract.tcl)

$(HANDOFF_OUT)/prml.v: $(FLOW)/final.v
	mkdir -p $(@D) && cp $< $@

# parasitics and constraints as sign-off read them
$(HANDOFF_OUT)/prml_%.spef: $(FLOW)/spef/%.spef
	mkdir -p $(@D) && cp $< $@

$(HANDOFF_OUT)/prml_%.sdc: constraints/prml_%.sdc
	mkdir -p $(@D) && cp $< $@

$(HANDOFF_OUT)/prml_common.tcl: constraints/prml_common.tcl
	mkdir -p $(@D) && cp $< $@

# write_timing_model counts the clock ports' driving cell into every arc, so the
# models are written from a copy of the constraints without it
HANDOFF_MODEL_SDC := $(HANDOFF_OUT)/model/prml_func.sdc
$(HANDOFF_MODEL_SDC): constraints/prml_func.sdc constraints/prml_common.tcl
	mkdir -p $(@D)
	cp constraints/prml_func.sdc $@
	sed '/set_driving_cell .*core_clk hclk/d' constraints/prml_common.tcl > $(@D)/prml_common.tcl
	[ $$(diff constraints/prml_common.tcl $(@D)/prml_common.tcl | grep -c '^<') -eq 1 ]

# one corner a session, or the fast model takes the slow clock-to-output
$(HANDOFF_OUT)/prml_%.lib: $(FLOW)/final.odb $(FLOW)/spef/%.spef $(HANDOFF_MODEL_SDC) flow/views.tcl
	$(call handoff_run,liberty_$*,CORNER=$* FINAL_DB=$(FLOW)/final.odb MODEL_SDC=$(HANDOFF_MODEL_SDC) \
	  SPEF=$(FLOW)/spef/$*.spef LIBERTY=$@ $(HANDOFF_OPENROAD) flow/views.tcl)

# every clock-to-output must shrink from the slow model to the fast one
$(HANDOFF_OUT)/liberty_corners.txt: $(HANDOFF_LIBERTY) scripts/liberty_corners.tcl
	tclsh scripts/liberty_corners.tcl $(HANDOFF_OUT)/prml_slow.lib $(HANDOFF_OUT)/prml_typical.lib \
	  $(HANDOFF_OUT)/prml_fast.lib > $@.part || { cat $@.part; exit 1; }
	mv $@.part $@

# setup, hold, slew and capacitance, one mode and corner a session
handoff_mode = $(word 1,$(subst _, ,$(1)))
handoff_corner = $(word 2,$(subst _, ,$(1)))
$(HANDOFF_OUT)/timing/%.txt: $(FLOW)/final.odb $(foreach corner,$(CORNERS),$(FLOW)/spef/$(corner).spef) \
  flow/handoff_timing.tcl constraints/prml_func.sdc constraints/prml_shift.sdc constraints/prml_common.tcl
	$(call handoff_run,timing_$*,CORNER=$(call handoff_corner,$*) MODE=$(call handoff_mode,$*) \
	  FINAL_DB=$(FLOW)/final.odb MODE_SDC=constraints/prml_$(call handoff_mode,$*).sdc \
	  SPEF=$(FLOW)/spef/$(call handoff_corner,$*).spef TIMING_REPORT=$@ WRITTEN_SDC=$(@D)/$*.sdc \
	  $(HANDOFF_OPENROAD) flow/handoff_timing.tcl)

# the corner check must fail on a fast model written with the slow corner loaded too
handoff-liberty-selftest: $(HANDOFF_OUT)/prml_slow.lib $(HANDOFF_OUT)/prml_typical.lib $(HANDOFF_MODEL_SDC)
	mkdir -p $(FLOW)/selftest $(HANDOFF_LOGS)
	echo 'source flow/config.tcl; source flow/corners.tcl; read_corners {slow fast}; read_db $(FLOW)/final.odb;' \
	  'set ::clock_tree_built 1; read_sdc $(HANDOFF_MODEL_SDC);' \
	  'read_spef -corner slow $(FLOW)/spef/slow.spef; read_spef -corner fast $(FLOW)/spef/fast.spef;' \
	  'write_timing_model -scene fast -library_name prml_fast -cell_name prml $(FLOW)/selftest/prml_fast.lib' \
	  | $(HANDOFF_OPENROAD) > $(HANDOFF_LOGS)/liberty_selftest.log 2>&1
	! tclsh scripts/liberty_corners.tcl $(HANDOFF_OUT)/prml_slow.lib $(HANDOFF_OUT)/prml_typical.lib \
	  $(FLOW)/selftest/prml_fast.lib > $(FLOW)/selftest/liberty_corners.txt 2>&1
	grep -q '^FAIL ' $(FLOW)/selftest/liberty_corners.txt
	@echo "liberty corner check failed on a fast model written beside the slow corner, as it must"

# figures for the integration notes
HANDOFF_SIGNOFF ?= build/signoff/prml-base
HANDOFF_RUN ?= $(FLOW)
$(FLOW)/integration_figures.rst: $(HANDOFF_TIMING) $(HANDOFF_LIBERTY) $(FLOW)/final.odb \
  $(FLOW)/reports/scan_chains.txt $(HANDOFF_SIGNOFF)/report.json scripts/integration_figures.tcl
	$(call handoff_run,integration_figures,FINAL_DB=$(FLOW)/final.odb HANDOFF_DIR=$(HANDOFF_OUT) \
	  SCAN_CHAINS=$(FLOW)/reports/scan_chains.txt SIGNOFF_REPORT=$(HANDOFF_SIGNOFF)/report.json \
	  RUN_NAME="$(HANDOFF_RUN)" FIGURES=$@ $(HANDOFF_OPENROAD) scripts/integration_figures.tcl)
integration-figures: $(FLOW)/integration_figures.rst

# the figures must fail once the ir feed points miss one crossing of the grid as built
integration-figures-selftest: $(HANDOFF_TIMING) $(HANDOFF_LIBERTY)
	mkdir -p $(FLOW)/selftest $(HANDOFF_LOGS)
	awk '/^  \["met4", [0-9.]+, 18\.000\],$$/ && !cut {cut = 1; next} {print}' signoff/power_sources.toml \
	  > $(FLOW)/selftest/power_sources.toml
	! cmp -s signoff/power_sources.toml $(FLOW)/selftest/power_sources.toml
	! POWER_SOURCES=$(FLOW)/selftest/power_sources.toml FINAL_DB=$(FLOW)/final.odb HANDOFF_DIR=$(HANDOFF_OUT) \
	  SCAN_CHAINS=$(FLOW)/reports/scan_chains.txt SIGNOFF_REPORT=$(HANDOFF_SIGNOFF)/report.json RUN_NAME=selftest \
	  FIGURES=$(FLOW)/selftest/integration_figures.rst $(HANDOFF_OPENROAD) scripts/integration_figures.tcl \
	  > $(HANDOFF_LOGS)/integration_figures_selftest.log 2>&1
	grep -q 'crossings on the grid as built, 175 feed points' $(HANDOFF_LOGS)/integration_figures_selftest.log
	@echo "integration figures failed on a feed point list without one crossing, as it must"

.PHONY: handoff handoff-liberty-selftest integration-figures integration-figures-selftest
