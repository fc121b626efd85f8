# ECO revisions on the routed database: ECO 1 on the base, ECO 2 on ECO 1. Each has its
# own folder with the base's layout (build/eco1/flow), so the base's hand-off and report
# targets serve it with FLOW=build/eco1/flow

ECO_SCRIPTS := flow/eco.tcl flow/incremental.tcl flow/corners.tcl $(CHECKS) flow/config.tcl $(CONSTRAINTS)
ECO_LIBERTY := $(PDK_REF)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
  build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
ECO1_RTL_PATCH ?= eco/eco1_rtl.patch
ECO2_RTL_PATCH ?= eco/eco2_rtl.patch
# the routed base; left empty, an existing build/flow/final.odb is taken as it is
ECO_BASE_STAMP ?= $(FINISH)

# the detailed router's result depends on its thread count, so the count is fixed
ECO_THREADS := 12
ECO_ANTENNA_ROUNDS := 4
# the repair and last rounds route the change again, so their antennas wait for the diode stage
# after the stitch stage
ECO_REPAIR_ANTENNA_ROUNDS := 0
ECO_OPENROAD := openroad -exit -no_init -threads $(ECO_THREADS)
# stages after the ECO's own route run their script through flow/eco_session.tcl, which drops
# repeated route guides ahead of each detailed route

eco_run = mkdir -p $(2)/logs $(2)/reports $(2)/stamps && rm -f $(2)/stamps/$(1).* && \
  { $(3) > $(2)/logs/$(1).log 2>&1 || { tail -40 $(2)/logs/$(1).log; exit 1; }; } && \
  echo $(4) > $(2)/stamps/$(1).$(4)

# ECO 2 joins the old arbiter logic where it read each track's word_valid: the kept net
# eligible takes its place there (flow/eco_patch.py --cut)
ECO2_CUTS := $(foreach track,$(shell seq 0 $$(($(NUM_TRACKS) - 1))),\
  --cut 'u_arbiter.eligible[$(track)]=gen_track[$(track)].u_track.u_out_queue.word_valid')
# synthesis maps the decoders afresh once they gain a port in ECO 2, and some of their cones
# then reach registers that their function does not depend on; a cone whose values match
# counts as changed only where it reaches a new register or port
ECO2_PATCH_OPTIONS := $(ECO2_CUTS) --new-leaves-only

# $(1) revision, $(2) folder of the revision before, $(3) its synthesized netlist, $(4) its
# stamp, $(5) its key, $(6) rtl patch, $(7) source folder of the revision before, $(8) routed
# names of the cells of the revision before, $(9) further options of the patch generator,
# $(10) the patches of new flip-flops, which call for the last round and the stitch stage,
# $(11) the revision's own settings for the ECO stage, sourced in place of its patch (they source the patch)
define eco_revision
$(1)_FLOW := build/$(1)/flow
$(1)_STAMPS := build/$(1)/flow/stamps
$(1)_RTL := $$(patsubst rtl/%,build/$(1)/src/rtl/%,$$(RTL_FILES))

# patched copy of the rtl, made by mk/eco_source.mk
$(1)_SOURCE_KEY := $$(call key,$(6) $$(RTL_FILES),$(5))
$(1)_SOURCE := $$($(1)_STAMPS)/source.$$($(1)_SOURCE_KEY)
$$($(1)_SOURCE): build/$(1)/design.json | $(4)
	mkdir -p $$($(1)_STAMPS) && rm -f $$($(1)_STAMPS)/source.*
	echo $$($(1)_SOURCE_KEY) > $$@

# synthesis with the base's script and settings
$(1)_SYNTH_KEY := $$(call key,flow/synth.tcl flow/config.tcl,$$(NUM_TRACKS) $$($(1)_SOURCE_KEY))
$(1)_SYNTH := $$($(1)_STAMPS)/synth.$$($(1)_SYNTH_KEY)
$$($(1)_SYNTH): | $$($(1)_SOURCE) $$(VIEWS)
	$$(call eco_run,synth,$$($(1)_FLOW),SYNTH_DIR=$$($(1)_FLOW)/synth REPORT_DIR=$$($(1)_FLOW)/reports \
	  NUM_TRACKS=$$(NUM_TRACKS) RTL_FILES="$$($(1)_RTL)" yosys -c flow/synth.tcl,$$($(1)_SYNTH_KEY))

# netlist patch against the revision before
$(1)_PATCH_KEY := $$(call key,flow/eco_patch.py,$$($(1)_SYNTH_KEY) $(9))
$(1)_PATCH := $$($(1)_STAMPS)/patch.$$($(1)_PATCH_KEY)
$$($(1)_PATCH): | $$($(1)_SYNTH)
	$$(call eco_run,patch,$$($(1)_FLOW),$$(PYTHON_EXE) flow/eco_patch.py --old $(3) \
	  --new $$($(1)_FLOW)/synth/prml.v --routed $(2)/final.v $(if $(8),--old-names $(8)) \
	  --liberty $$(ECO_LIBERTY) --prefix $(1) $(9) --patch $$($(1)_FLOW)/patch.tcl \
	  --names $$($(1)_FLOW)/patch_names.tsv --report $$($(1)_FLOW)/reports/patch.txt,$$($(1)_PATCH_KEY))

# the patch on the routed database, repair and the router over what changed
$(1)_ROUTE_KEY := $$(call key,$$(ECO_SCRIPTS) $(11),$$(ECO_THREADS) $$($(1)_PATCH_KEY))
$(1)_ROUTE := $$($(1)_STAMPS)/route.$$($(1)_ROUTE_KEY)
$$($(1)_ROUTE): | $$($(1)_PATCH)
	mkdir -p $$($(1)_FLOW)/logs && rm -f $$($(1)_STAMPS)/route.* $$($(1)_FLOW)/reports/$(1)_blocked_cells.txt
	scripts/retry_route.sh $$($(1)_FLOW)/logs/route.log env ECO_NAME=$(1) BASE_DB=$(2)/final.odb SPEF_DIR=$(2)/spef PATCH=$(if $(11),$(11),$$($(1)_FLOW)/patch.tcl) \
	    ECO_PATCH_TCL=$$($(1)_FLOW)/patch.tcl \
	    ECO_DB=$$($(1)_FLOW)/route.odb FUNC_SDC=$$(FUNC_SDC) REPORT_DIR=$$($(1)_FLOW)/reports \
	    $$(ECO_OPENROAD) flow/eco.tcl
	echo $$($(1)_ROUTE_KEY) > $$@

# antennas left by the stage's own rounds, repaired with the fill taken out
$(1)_ANTENNA_KEY := $$(call key,flow/eco_session.tcl flow/eco_antenna.tcl flow/incremental.tcl $$(CHECKS) flow/config.tcl,$$(ECO_ANTENNA_ROUNDS) $$($(1)_ROUTE_KEY))
$(1)_ANTENNA := $$($(1)_STAMPS)/antenna.$$($(1)_ANTENNA_KEY)
$$($(1)_ANTENNA): | $$($(1)_ROUTE)
	mkdir -p $$($(1)_FLOW)/logs && rm -f $$($(1)_STAMPS)/antenna.* $$($(1)_FLOW)/reports/$(1)_antenna_repair_blocked_cells.txt
	scripts/retry_route.sh $$($(1)_FLOW)/logs/antenna.log env ECO_NAME=$(1) ROUTE_DB=$$($(1)_FLOW)/route.odb \
	  ANTENNA_DB=$$($(1)_FLOW)/antenna.odb ANTENNA_ROUNDS=$$(ECO_ANTENNA_ROUNDS) REPORT_DIR=$$($(1)_FLOW)/reports \
	  ROUTE_DRT_REPORT=$$($(1)_FLOW)/reports/$(1)_drt_violations.rpt STAGE_SCRIPT=flow/eco_antenna.tcl $$(ECO_OPENROAD) flow/eco_session.tcl
	echo $$($(1)_ANTENNA_KEY) > $$@

# a repair round on the extracted wires of the routed change, which also mends net names and
# port loads; a revision without new flip-flops goes from the antenna stage straight to the fill
ifneq ($(10),)
$(1)_ANTENNA_SPEF_KEY := $$(call key,flow/extract.tcl flow/config.tcl,$$($(1)_ANTENNA_KEY))
$(1)_ANTENNA_SPEF := $$(foreach corner,$$(CORNERS),$$($(1)_STAMPS)/antenna_spef_$$(corner).$$($(1)_ANTENNA_SPEF_KEY))
$$($(1)_STAMPS)/antenna_spef_%.$$($(1)_ANTENNA_SPEF_KEY): | $$($(1)_ANTENNA)
	$$(call eco_run,antenna_spef_$$*,$$($(1)_FLOW),CORNER=$$* FINAL_DB=$$($(1)_FLOW)/antenna.odb \
	  SPEF=$$($(1)_FLOW)/antenna_spef/$$*.spef $$(ECO_OPENROAD) flow/extract.tcl,$$($(1)_ANTENNA_SPEF_KEY))

$(1)_REPAIR_KEY := $$(call key,flow/eco_session.tcl flow/eco_repair.tcl flow/incremental.tcl flow/corners.tcl $$(CHECKS) flow/config.tcl \
  $$(CONSTRAINTS),$$(ECO_REPAIR_ANTENNA_ROUNDS) $(10) $$($(1)_ANTENNA_SPEF_KEY))
$(1)_REPAIR := $$($(1)_STAMPS)/repair.$$($(1)_REPAIR_KEY)
$$($(1)_REPAIR): | $$($(1)_ANTENNA_SPEF)
	mkdir -p $$($(1)_FLOW)/logs && rm -f $$($(1)_STAMPS)/repair.* $$($(1)_FLOW)/reports/$(1)_repair_blocked_cells.txt
	scripts/retry_route.sh $$($(1)_FLOW)/logs/repair.log env ECO_NAME=$(1) ANTENNA_DB=$$($(1)_FLOW)/antenna.odb SPEF_DIR=$$($(1)_FLOW)/antenna_spef \
	    REPAIR_DB=$$($(1)_FLOW)/repair.odb FUNC_SDC=$$(FUNC_SDC) ANTENNA_ROUNDS=$$(ECO_REPAIR_ANTENNA_ROUNDS) \
	    REPORT_DIR=$$($(1)_FLOW)/reports STAGE_SCRIPT=flow/eco_repair.tcl $$(ECO_OPENROAD) flow/eco_session.tcl
	echo $$($(1)_REPAIR_KEY) > $$@

# a last round on the repaired database's extracted wires: base cells that the ECO stage
# sized and moved go back where that holds every limit, and the nets at the repair round's
# router markers are routed again
$(1)_REPAIR_SPEF_KEY := $$(call key,flow/extract.tcl flow/config.tcl,$$($(1)_REPAIR_KEY))
$(1)_REPAIR_SPEF := $$(foreach corner,$$(CORNERS),$$($(1)_STAMPS)/repair_spef_$$(corner).$$($(1)_REPAIR_SPEF_KEY))
$$($(1)_STAMPS)/repair_spef_%.$$($(1)_REPAIR_SPEF_KEY): | $$($(1)_REPAIR)
	$$(call eco_run,repair_spef_$$*,$$($(1)_FLOW),CORNER=$$* FINAL_DB=$$($(1)_FLOW)/repair.odb \
	  SPEF=$$($(1)_FLOW)/repair_spef/$$*.spef $$(ECO_OPENROAD) flow/extract.tcl,$$($(1)_REPAIR_SPEF_KEY))

$(1)_CLEAN_KEY := $$(call key,flow/eco_session.tcl flow/eco_clean.tcl flow/incremental.tcl flow/corners.tcl $$(CHECKS) flow/config.tcl \
  $$(CONSTRAINTS),$$(ECO_ANTENNA_ROUNDS) $$($(1)_REPAIR_SPEF_KEY))
$(1)_CLEAN := $$($(1)_STAMPS)/clean.$$($(1)_CLEAN_KEY)
$$($(1)_CLEAN): | $$($(1)_REPAIR_SPEF)
	mkdir -p $$($(1)_FLOW)/logs && rm -f $$($(1)_STAMPS)/clean.* $$($(1)_FLOW)/reports/$(1)_clean_blocked_cells.txt
	scripts/retry_route.sh $$($(1)_FLOW)/logs/clean.log env ECO_NAME=$(1) REPAIR_DB=$$($(1)_FLOW)/repair.odb SPEF_DIR=$$($(1)_FLOW)/repair_spef START_DEF=$(2)/final.def \
	    DRT_REPORT=$$($(1)_FLOW)/reports/$(1)_repair_drt_violations.rpt CLEAN_DB=$$($(1)_FLOW)/clean.odb \
	    FUNC_SDC=$$(FUNC_SDC) ANTENNA_ROUNDS=$$(ECO_ANTENNA_ROUNDS) REPORT_DIR=$$($(1)_FLOW)/reports \
	    STAGE_SCRIPT=flow/eco_clean.tcl $$(ECO_OPENROAD) flow/eco_session.tcl
	echo $$($(1)_CLEAN_KEY) > $$@

# scan chains stitched again beside new flip-flops that the last round moved, buffers of the
# ECO taken out of nets of the revision before, the ECO's diodes off nets over the slew limit,
# and new flip-flops without room beside their gate's sinks moved to the free-running tree
# with the gate's enable (flow/eco_stitch.tcl); then a diode at each pin over the antenna
# ratio, and diodes inside a neighbour's padding against npc.2 moved, since the fill stage
# checks it
$(1)_STITCH_KEY := $$(call key,flow/eco_session.tcl flow/eco_stitch.tcl flow/extract.tcl flow/incremental.tcl flow/corners.tcl $$(CHECKS) \
  flow/config.tcl $$(CONSTRAINTS),$$($(1)_CLEAN_KEY))
$(1)_STITCH := $$($(1)_STAMPS)/stitch.$$($(1)_STITCH_KEY)
$$($(1)_STITCH): | $$($(1)_CLEAN)
	mkdir -p $$($(1)_FLOW)/logs && rm -f $$($(1)_STAMPS)/stitch.* $$($(1)_FLOW)/reports/$(1)_stitch_blocked_cells.txt
	scripts/retry_route.sh $$($(1)_FLOW)/logs/stitch.log env ECO_NAME=$(1) ROUTE_DB=$$($(1)_FLOW)/clean.odb START_DEF=$(2)/final.def STITCH_DB=$$($(1)_FLOW)/stitch.odb \
	    FUNC_SDC=$$(FUNC_SDC) REPORT_DIR=$$($(1)_FLOW)/reports \
	    STAGE_SCRIPT=flow/eco_stitch.tcl $$(ECO_OPENROAD) flow/eco_session.tcl
	echo $$($(1)_STITCH_KEY) > $$@

$(1)_STITCH_ANTENNA_KEY := $$(call key,flow/eco_session.tcl flow/eco_diodes.tcl flow/incremental.tcl $$(CHECKS) flow/config.tcl,$$(ECO_ANTENNA_ROUNDS) $$($(1)_STITCH_KEY))
$(1)_STITCH_ANTENNA := $$($(1)_STAMPS)/stitch_antenna.$$($(1)_STITCH_ANTENNA_KEY)
$$($(1)_STITCH_ANTENNA): | $$($(1)_STITCH)
	mkdir -p $$($(1)_FLOW)/logs && rm -f $$($(1)_STAMPS)/stitch_antenna.* $$($(1)_FLOW)/reports/$(1)_stitch_diodes_blocked_cells.txt
	scripts/retry_route.sh $$($(1)_FLOW)/logs/stitch_antenna.log env ECO_NAME=$(1)_stitch ROUTE_DB=$$($(1)_FLOW)/stitch.odb ANTENNA_DB=$$($(1)_FLOW)/stitch_antenna.odb \
	    ANTENNA_ROUNDS=$$(ECO_ANTENNA_ROUNDS) REPORT_DIR=$$($(1)_FLOW)/reports \
	    ROUTE_DRT_REPORT=$$($(1)_FLOW)/reports/$(1)_stitch_drt_violations.rpt \
	    STAGE_SCRIPT=flow/eco_diodes.tcl $$(ECO_OPENROAD) flow/eco_session.tcl
	echo $$($(1)_STITCH_ANTENNA_KEY) > $$@

$(1)_STITCH_PADDING_KEY := $$(call key,flow/eco_session.tcl flow/eco_padding.tcl flow/incremental.tcl $$(CHECKS) flow/config.tcl,$$($(1)_STITCH_ANTENNA_KEY))
$(1)_STITCH_PADDING := $$($(1)_STAMPS)/stitch_padding.$$($(1)_STITCH_PADDING_KEY)
$$($(1)_STITCH_PADDING): | $$($(1)_STITCH_ANTENNA)
	mkdir -p $$($(1)_FLOW)/logs && rm -f $$($(1)_STAMPS)/stitch_padding.* $$($(1)_FLOW)/reports/$(1)_stitch_padding_blocked_cells.txt
	scripts/retry_route.sh $$($(1)_FLOW)/logs/stitch_padding.log env ECO_NAME=$(1)_stitch ROUTE_DB=$$($(1)_FLOW)/stitch_antenna.odb PADDING_DB=$$($(1)_FLOW)/stitch_padding.odb \
	    REPORT_DIR=$$($(1)_FLOW)/reports ROUTE_DRT_REPORT=$$($(1)_FLOW)/reports/$(1)_stitch_diodes_drt_violations.rpt \
	    STAGE_SCRIPT=flow/eco_padding.tcl $$(ECO_OPENROAD) flow/eco_session.tcl
	echo $$($(1)_STITCH_PADDING_KEY) > $$@
$(1)_FILL_INPUT_KEY := $$($(1)_STITCH_PADDING_KEY)
$(1)_FILL_INPUT := $$($(1)_STITCH_PADDING)
$(1)_FILL_DB := stitch_padding.odb
$(1)_FILL_DRT := $(1)_stitch_padding_drt_violations.rpt
else
$(1)_FILL_INPUT_KEY := $$($(1)_ANTENNA_KEY)
$(1)_FILL_INPUT := $$($(1)_ANTENNA)
$(1)_FILL_DB := antenna.odb
$(1)_FILL_DRT := $(1)_antenna_repair_drt_violations.rpt
endif

# fill, final database, gds and parasitics as in the base
$(1)_FILL_KEY := $$(call key,flow/fill.tcl $$(CHECKS) flow/config.tcl,$$($(1)_FILL_INPUT_KEY))
$(1)_FILL := $$($(1)_STAMPS)/fill.$$($(1)_FILL_KEY)
$$($(1)_FILL): | $$($(1)_FILL_INPUT)
	$$(call eco_run,fill,$$($(1)_FLOW),ROUTE_DB=$$($(1)_FLOW)/$$($(1)_FILL_DB) FILL_DB=$$($(1)_FLOW)/fill.odb \
	  DRT_REPORT=$$($(1)_FLOW)/reports/$$($(1)_FILL_DRT) REPORT_DIR=$$($(1)_FLOW)/reports \
	  $$(ECO_OPENROAD) flow/fill.tcl,$$($(1)_FILL_KEY))

$(1)_FINISH_KEY := $$(call key,flow/finish.tcl $$(CHECKS) flow/config.tcl,$$($(1)_FILL_KEY))
$(1)_FINISH := $$($(1)_STAMPS)/finish.$$($(1)_FINISH_KEY)
$$($(1)_FINISH): | $$($(1)_FILL)
	$$(call eco_run,finish,$$($(1)_FLOW),ROUTE_DB=$$($(1)_FLOW)/fill.odb FLOW_DIR=$$($(1)_FLOW) \
	  REPORT_DIR=$$($(1)_FLOW)/reports QT_QPA_PLATFORM=offscreen $$(ECO_OPENROAD) flow/finish.tcl,$$($(1)_FINISH_KEY))

$(1)_GDS_KEY := $$(call key,flow/gds.py,$$($(1)_FINISH_KEY))
$(1)_GDS := $$($(1)_STAMPS)/gds.$$($(1)_GDS_KEY)
$$($(1)_GDS): | $$($(1)_FINISH)
	$$(call eco_run,gds,$$($(1)_FLOW),KLAYOUT_TECH=$$(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt \
	  FINAL_DEF=$$($(1)_FLOW)/final.def \
	  LEF_FILES="$$(PDK_REF)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef \
	  $$(PDK_REF)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef $$(FLOW)/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef" \
	  GDS_FILES="$$(PDK_REF)/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
	  $$(PDK_REF)/sky130_sram_macros/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds" \
	  FINAL_GDS=$$($(1)_FLOW)/final.gds $$(PYTHON_EXE) flow/gds.py,$$($(1)_GDS_KEY))

$(1)_SPEF_KEY := $$(call key,flow/extract.tcl flow/config.tcl,$$($(1)_FINISH_KEY))
$(1)_SPEF := $$(foreach corner,$$(CORNERS),$$($(1)_STAMPS)/spef_$$(corner).$$($(1)_SPEF_KEY))
$$($(1)_STAMPS)/spef_%.$$($(1)_SPEF_KEY): | $$($(1)_FINISH)
	$$(call eco_run,spef_$$*,$$($(1)_FLOW),CORNER=$$* FINAL_DB=$$($(1)_FLOW)/final.odb \
	  SPEF=$$($(1)_FLOW)/spef/$$*.spef $$(ECO_OPENROAD) flow/extract.tcl,$$($(1)_SPEF_KEY))

# slack by corner on the extracted wires, and the whitespace left beside the units
$(1)_REPORT_KEY := $$(call key,flow/final_report.tcl,$$($(1)_SPEF_KEY))
$(1)_REPORT := $$($(1)_STAMPS)/report.$$($(1)_REPORT_KEY)
$$($(1)_REPORT): | $$($(1)_SPEF)
	$$(call eco_run,report,$$($(1)_FLOW),FINAL_DB=$$($(1)_FLOW)/final.odb SPEF_DIR=$$($(1)_FLOW)/spef \
	  FUNC_SDC=$$(FUNC_SDC) REPORT_DIR=$$($(1)_FLOW)/reports $$(ECO_OPENROAD) flow/final_report.tcl,$$($(1)_REPORT_KEY))

# routed cell of every output of the synthesized netlist, for the revision after this one
$(1)_NAMES_KEY := $$(call key,flow/eco_names.py flow/eco_patch.py,$$($(1)_FINISH_KEY))
$(1)_NAMES := $$($(1)_STAMPS)/names.$$($(1)_NAMES_KEY)
$$($(1)_NAMES): | $$($(1)_FINISH)
	$$(call eco_run,names,$$($(1)_FLOW),PYTHONPATH=flow $$(PYTHON_EXE) flow/eco_names.py \
	  --new $$($(1)_FLOW)/synth/prml.v --routed $$($(1)_FLOW)/final.v --names $$($(1)_FLOW)/patch_names.tsv \
	  --liberty $$(ECO_LIBERTY) --out $$($(1)_FLOW)/routed_names.tsv,$$($(1)_NAMES_KEY))

$(1)-synth: $$($(1)_SYNTH)
$(1)-patch: $$($(1)_PATCH)
$(1): $$($(1)_GDS) $$($(1)_REPORT)
.PHONY: $(1) $(1)-synth $(1)-patch
endef

$(eval $(call eco_revision,eco1,$(FLOW),$(FLOW)/synth/prml.v,$(ECO_BASE_STAMP),$(FINISH_KEY),$(ECO1_RTL_PATCH),.,,,build/eco1/flow/patch.tcl,flow/eco1_route.tcl))
$(eval $(call eco_revision,eco2,build/eco1/flow,build/eco1/flow/synth/prml.v,$(eco1_FINISH) $(eco1_SPEF) $(eco1_NAMES),$(eco1_SPEF_KEY) $(eco1_NAMES_KEY),$(ECO2_RTL_PATCH),build/eco1/src,build/eco1/flow/routed_names.tsv,$(ECO2_PATCH_OPTIONS),build/eco1/flow/patch.tcl build/eco2/flow/patch.tcl,flow/eco2_route.tcl))

# the patch generator must fail on a netlist line it cannot read, on a register that the
# routed database lacks and on a cut that names no net
eco-patch-selftest: | $(eco1_SYNTH)
	mkdir -p build/eco1/selftest
	sed '0,/^  sky130_fd_sc_hd__nand2_1 /s//  sky130_fd_sc_hd__nand2_1 ( ) /' $(eco1_FLOW)/synth/prml.v \
	  > build/eco1/selftest/unreadable.v
	! $(PYTHON_EXE) flow/eco_patch.py --old $(FLOW)/synth/prml.v --new build/eco1/selftest/unreadable.v \
	  --routed $(FLOW)/final.v --liberty $(ECO_LIBERTY) --prefix eco1 --patch build/eco1/selftest/patch.tcl \
	  --report build/eco1/selftest/patch.txt > build/eco1/selftest/unreadable.log 2>&1
	grep -q 'unparsed' build/eco1/selftest/unreadable.log
	sed 's/track_threshold\[0\]\$$_DFF_P_ /track_threshold_gone /' $(FLOW)/final.v > build/eco1/selftest/routed.v
	! grep -q 'track_threshold\[0\]\$$_DFF_P_ ' build/eco1/selftest/routed.v
	! $(PYTHON_EXE) flow/eco_patch.py --old $(FLOW)/synth/prml.v --new $(eco1_FLOW)/synth/prml.v \
	  --routed build/eco1/selftest/routed.v --liberty $(ECO_LIBERTY) --prefix eco1 \
	  --patch build/eco1/selftest/patch.tcl --report build/eco1/selftest/patch.txt \
	  > build/eco1/selftest/missing.log 2>&1
	grep -qF 'register gen_track[0].u_track.track_threshold[0]$$_DFF_P_ is missing from the routed database' \
	  build/eco1/selftest/missing.log
	! $(PYTHON_EXE) flow/eco_patch.py --old $(FLOW)/synth/prml.v --new $(eco1_FLOW)/synth/prml.v \
	  --routed $(FLOW)/final.v --liberty $(ECO_LIBERTY) --prefix eco1 \
	  --cut 'u_arbiter.no_such_net=gen_track[0].u_track.u_out_queue.word_valid' \
	  --patch build/eco1/selftest/patch.tcl --report build/eco1/selftest/patch.txt > build/eco1/selftest/cut.log 2>&1
	grep -qF 'cut u_arbiter.no_such_net=gen_track[0].u_track.u_out_queue.word_valid: u_arbiter.no_such_net is not a driven net' \
	  build/eco1/selftest/cut.log
	@echo "eco_patch.py failed on an unreadable line, on a register missing from the routed database and on a cut net that does not exist, as it must"

.PHONY: eco-patch-selftest
