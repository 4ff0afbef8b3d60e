# ==========================================================================
# Makefile : synthesis and layout of the partition and the top
# ==========================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

export FLOW_HOME ?= /opt/orfs/flow
PLATFORM = $(FLOW_HOME)/platforms/asap7

PART ?= build/ldpc_part
TOP  ?= build/ldpc_top
export PART_BUILD = $(PART)

# A speed grade other than the first (1.06 GHz) names its settings' files
# by its frequency in MHz; empty for the first grade
GRADE ?=
export GRADE

# A top whose pins must stand where an earlier release's have them names
# that release's DEF here (see the grade's section)
PIN_REFERENCE ?=
export PIN_REFERENCE

# A top whose routed repair and flat timing count the port budgets from
# the registers picked at one corner alone names that corner here; the
# references step writes them before the repair and after the final stage
PORT_REFERENCE_CORNER ?=
port_references = $(if $(PORT_REFERENCE_CORNER),export REFERENCE_STAGE=$(2) && \
    $(call layout,ldpc_top,$(1),references,$(PORT_REFERENCE_CORNER)) &&)
REFERENCE_FLOW = $(if $(PORT_REFERENCE_CORNER),flow/references.tcl)

# Cells barred everywhere: the kit's smallest sizes (routing congestion),
# scan flops and clock gates (placed by the flow or the RTL only), and
# flops without a scan twin, with a low-active clock or with asynchronous
# controls.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*

include tools/tools.mk

# Pictures of a level, drawn by OpenROAD from the DEF of a stage (the
# placement by default)
picture = LEVEL=$(1) BUILD=$(2) STAGE=$(if $(3),$(3),3_place) QT_QPA_PLATFORM=offscreen \
          openroad -no_init -no_splash -threads $(THREADS) -exit flow/picture.tcl > $(2)/logs/picture.log 2>&1

# GDS of a routed level, the kit's cell layouts merged by KLayout. The
# platform has no layout of the memory macro, which stays a black box.
CELL_GDS  = $(foreach vt,L R SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
CELL_LEFS = $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
            $(foreach vt,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
            $(PLATFORM)/lef/fakeram7_64x28.lef
stream = klayout -zz -r flow/stream.py -rd tech=$(PLATFORM)/KLayout/asap7.lyt -rd lefs="$(CELL_LEFS)" \
             -rd design=$(2).def -rd top=$(1) -rd cells="$(CELL_GDS)" -rd allow_empty='fakeram7_.*' \
             -rd out=$(2).gds > $(dir $(2))logs/stream.log 2>&1 || { tail -20 $(dir $(2))logs/stream.log; false; }

# The routed top's GDS, with the partition's merged into it
TOP_LEFS   = $(CELL_LEFS) $(PART)/abstract/ldpc_part.lef
stream_top = klayout -zz -r flow/stream.py -rd tech=$(PLATFORM)/KLayout/asap7.lyt -rd lefs="$(TOP_LEFS)" \
                 -rd design=$(TOP)/6_final.def -rd top=ldpc_top -rd cells="$(CELL_GDS)" \
                 -rd allow_empty='fakeram7_.*|ldpc_part' -rd out=$(TOP)/6_final_own.gds > $(TOP)/logs/stream.log 2>&1 && \
             klayout -zz -r flow/merge_gds.py -rd design=$(TOP)/6_final_own.gds -rd block=ldpc_part \
                 -rd block_gds=$(PART)/6_final.gds -rd allow_empty='fakeram7_.*' -rd out=$(TOP)/6_final.gds \
                 >> $(TOP)/logs/stream.log 2>&1 || { tail -20 $(TOP)/logs/stream.log; false; }

# --------------------------------------------------------------------------
# Sources
# --------------------------------------------------------------------------

WRAPPERS = rtl/ldpc_sram_64x28.sv rtl/ldpc_clock_gate.sv rtl/ldpc_sync.sv rtl/ldpc_reset_seen.sv
PART_RTL = rtl/ldpc_pkg.sv $(sort $(wildcard rtl/part_*.sv)) rtl/ldpc_part.sv $(WRAPPERS)
TOP_RTL  = rtl/ldpc_pkg.sv $(sort $(wildcard rtl/top_*.sv)) rtl/ldpc_top.sv rtl/ldpc_part.sv $(WRAPPERS)

SDC_SHARED = constraints/derates.sdc
# Functional constraints of each level, and its sign-off configuration; a
# speed grade names its own (see the grade's section below)
PART_FUNC_SDC ?= constraints/ldpc_part_func.sdc
TOP_FUNC_SDC  ?= constraints/ldpc_top_func.sdc
PART_CONFIG   ?= signoff/ldpc_part.toml
TOP_CONFIG    ?= signoff/ldpc_top.toml
PART_SDC   = $(sort $(PART_FUNC_SDC) constraints/ldpc_part_func.sdc) $(SDC_SHARED)
TOP_SDC    = $(sort $(TOP_FUNC_SDC) constraints/ldpc_top_func.sdc) $(SDC_SHARED) constraints/pin_order.csv

FLOW_COMMON = flow/common.tcl flow/scan.tcl flow/pins.tcl
PART_FLOW   = $(FLOW_COMMON) flow/ldpc_part.cfg.tcl flow/macros_ldpc_part.tcl flow/pdn_part.tcl \
              $(if $(GRADE),flow/ldpc_part_$(GRADE).cfg.tcl)
TOP_FLOW    = $(FLOW_COMMON) flow/ldpc_top.cfg.tcl flow/macros_ldpc_top.tcl flow/pdn_top.tcl \
              $(if $(GRADE),flow/ldpc_top_$(GRADE).cfg.tcl $(PIN_REFERENCE))

PART_VIEWS = $(PART)/abstract/ldpc_part.lef \
             $(foreach corner,slow typical fast,$(PART)/abstract/ldpc_part_$(corner).lib)

# --------------------------------------------------------------------------
# Content stamps
# --------------------------------------------------------------------------

# $(call stage,stamp,inputs,outputs,command): runs the command unless the
# stamp holds the sha256 of the command and of every input's content and
# all outputs are there. Inputs may name files that later stages of the
# same run write, since the sum is taken when the recipe runs.
quoted = $(subst ','\'',$(1))

define stage
	@mkdir -p $(dir $(1))
	@sum=$$({ printf '%s\n' '$(call quoted,$(4))'; cat $(2); } | sha256sum | cut -d' ' -f1); \
	missing=0; for output in $(3); do [ -f $$output ] || missing=1; done; \
	if [ $$missing = 0 ] && [ -f $(1) ] && [ "$$(cat $(1))" = "$$sum" ]; then \
	    echo "$(notdir $(1:.stamp=)): up to date"; \
	else \
	    echo "$(notdir $(1:.stamp=)): running"; rm -f $(1); start=$$(date +%s); \
	    $(4); \
	    echo "$(notdir $(1:.stamp=)): done in $$(( $$(date +%s) - start )) s"; \
	    echo $$sum > $(1); \
	fi
endef

.PHONY: all ci ci-flow check-floorplan part part-synth part-units part-equiv part-equiv-fault part-floorplan part-gplace part-place part-cts part-grt part-route part-final part-views part-abstract part-signoff \
        top top-synth top-units top-floorplan top-gplace top-place top-cts top-grt top-route top-final top-signoff flat-timing flat-timing-fault clean-part clean-top

.PHONY: part-eco top-eco eco-fault

all: part top
part: part-abstract
top: top-place

# Partition through global placement, the step that CI runs
ci-flow: part-gplace

# The CI steps, each recorded with its verdict and time
CI_STEP = scripts/ci_step
ci:
	$(CI_STEP) r10-source $(MAKE) --no-print-directory r10-source
	$(CI_STEP) top-design signoff run signoff/ldpc_top.toml -j $(THREADS) --only lock,design,bench,coverage,faults
	$(CI_STEP) eco1-source $(MAKE) --no-print-directory eco1-source
	$(CI_STEP) eco2-source $(MAKE) --no-print-directory eco2-source
	$(CI_STEP) part-design signoff run signoff/ldpc_part.toml -j $(THREADS) --only lock,design,bench,coverage,mutants
	$(CI_STEP) eco1-design signoff run signoff/ldpc_top_eco1.toml -j $(THREADS) --only lock,design,bench,coverage
	$(CI_STEP) eco2-design signoff run signoff/ldpc_top_eco2.toml -j $(THREADS) --only lock,design,bench
	$(CI_STEP) grade-eco2-design signoff run signoff/ldpc_top_1150_eco2.toml -j $(THREADS) --only lock,design,bench
	$(CI_STEP) bench-periods $(MAKE) --no-print-directory bench-periods-eco2
	$(CI_STEP) grade-part-design signoff run signoff/ldpc_part_1150.toml -j $(THREADS) --only lock,design,bench
	$(CI_STEP) grade-top-design signoff run signoff/ldpc_top_1150.toml -j $(THREADS) --only lock,design,bench,faults
	$(CI_STEP) flow $(MAKE) --no-print-directory ci-flow
	$(CI_STEP) equivalence $(MAKE) --no-print-directory part-equiv
	$(CI_STEP) --fails "$(EQ_FAIL_TEXT)" equivalence-fault $(MAKE) --no-print-directory part-equiv-fault
	$(CI_STEP) top-synth $(MAKE) --no-print-directory top-synth
	$(CI_STEP) --fails "over the limit" vt-limit-fault \
	    python3 tools/synth_stats.py --slvt-max 1 $(PART)/synth.log
	$(CI_STEP) part-early signoff run signoff/ldpc_part.toml -j $(THREADS) --early $(PART)/3_gplace.def
	$(CI_STEP) top-early signoff run signoff/ldpc_top.toml -j $(THREADS) --early $(TOP)/synth.v
	$(CI_STEP) grade-flow $(MAKE) --no-print-directory grade-part-gplace
	$(CI_STEP) grade-part-early signoff run signoff/ldpc_part_1150.toml -j $(THREADS) --early $(GRADE_PART)/3_gplace.def
	$(CI_STEP) floorplan $(MAKE) --no-print-directory check-floorplan
	$(CI_STEP) floorplan-faults scripts/check_floorplan_faults $(PART)/3_gplace.def
	$(CI_STEP) xprop-sim $(MAKE) --no-print-directory xprop-sim
	$(CI_STEP) xprop-sim-faults $(MAKE) --no-print-directory xprop-sim-faults
	$(CI_STEP) window-sim $(MAKE) --no-print-directory window-sim
	$(CI_STEP) window-sim-faults $(MAKE) --no-print-directory window-sim-faults
	$(CI_STEP) mutant-equiv $(MAKE) --no-print-directory mutant-equiv
	$(CI_STEP) mutant-equiv-fault $(MAKE) --no-print-directory mutant-equiv-fault
	$(CI_STEP) scan-sim $(MAKE) --no-print-directory scan-sim-part CHECK_STAGE=3_gplace
	$(CI_STEP) scan-sim-faults $(MAKE) --no-print-directory scan-sim-faults CHECK_STAGE=3_gplace
	$(CI_STEP) --fails "unparsed line" views-vs-flat-fault \
	    python3 scripts/views_vs_flat.py tests/cases/views_vs_flat_bad.tsv tests/cases/views_vs_flat_bad.tsv

# The partition's floorplan and scan against the plan; FLOORPLAN_DESIGN
# and FLOORPLAN_SETTINGS may name others
FLOORPLAN_DESIGN   ?= $(PART)/3_gplace.odb
FLOORPLAN_SETTINGS ?= flow/ldpc_part.cfg.tcl
check-floorplan:
	$(call floorplan_check,$(FLOORPLAN_DESIGN),$(FLOORPLAN_SETTINGS))

# --------------------------------------------------------------------------
# Partition
# --------------------------------------------------------------------------

part-synth:
	$(call stage,$(PART)/synth.stamp,$(PART_RTL) $(PART_SDC) tools/synth.tcl tools/synth_stats.py, \
	    $(PART)/synth.v $(PART)/synth.stats, \
	    $(call synthesize,ldpc_part,$(PART_RTL),$(PART_FUNC_SDC),$(PART)))

# Area of each unit, from a build that keeps every module
part-units:
	$(call stage,$(PART)/units/units.stamp,$(PART_RTL) $(PART_SDC) tools/synth.tcl, \
	    $(PART)/units/synth.log, \
	    $(call synthesize_units,ldpc_part,$(PART_RTL),$(PART_FUNC_SDC),$(PART)/units))

# The partition's netlist against its RTL, and a copy with one gate
# changed, which must fail
part-equiv: part-synth
	$(call stage,$(PART)/eq.stamp,$(PART)/synth.v $(PART_RTL) tools/eq_job.py, \
	    $(PART)/eq/$(EQ_LOG), $(call equivalence,ldpc_part,$(PART_RTL),$(PART),eq))

part-equiv-fault: part-synth
	$(call equivalence,ldpc_part,$(PART_RTL),$(PART),eq_fault,R)

part-floorplan: part-synth
	$(call stage,$(PART)/2_floorplan.stamp,$(PART)/synth.v $(PART_SDC) $(PART_FLOW) flow/floorplan.tcl, \
	    $(PART)/2_floorplan.odb, $(call layout,ldpc_part,$(PART),floorplan))

part-gplace: part-floorplan
	$(call stage,$(PART)/3_gplace.stamp,$(PART)/2_floorplan.odb $(PART_SDC) $(PART_FLOW) flow/gplace.tcl, \
	    $(PART)/3_gplace.odb, $(call layout,ldpc_part,$(PART),gplace))

part-place: part-gplace
	$(call stage,$(PART)/3_place.stamp,$(PART)/3_gplace.odb $(PART_SDC) $(PART_FLOW) flow/place.tcl, \
	    $(PART)/3_place.odb $(PART)/3_place.def, \
	    $(call layout,ldpc_part,$(PART),place) && $(call picture,ldpc_part,$(PART)))

part-cts: part-place
	$(call stage,$(PART)/4_cts.stamp,$(PART)/3_place.odb $(PART_SDC) constraints/ldpc_part_shift.sdc $(PART_FLOW) \
	    flow/cts.tcl flow/clock_report.tcl flow/hold_shift.tcl, \
	    $(PART)/4_cts.odb, $(call layout,ldpc_part,$(PART),cts) && $(call layout,ldpc_part,$(PART),hold_shift))

part-grt: part-cts
	$(call stage,$(PART)/5_1_grt.stamp,$(PART)/4_cts.odb $(PART_SDC) $(PART_FLOW) flow/grt.tcl, \
	    $(PART)/5_1_grt.odb, $(call layout,ldpc_part,$(PART),grt))

part-route: part-grt
	$(call stage,$(PART)/5_route.stamp,$(PART)/5_1_grt.odb $(PART_SDC) $(PART_FLOW) flow/route.tcl, \
	    $(PART)/5_route.odb, $(call layout,ldpc_part,$(PART),route))

# Routed layout measured on extracted wires; repaired only where it fails,
# and otherwise passed on as it is
part-eco: part-route
	$(call stage,$(PART)/5_eco.stamp,$(PART)/5_route.odb $(PART_SDC) $(PART_FLOW) flow/eco.tcl, \
	    $(PART)/5_eco.odb, $(call layout,ldpc_part,$(PART),eco))

# The same stage on a copy of the routed partition under constraints with
# more hold uncertainty, which it must repair
ECO_FAULT ?= build/checks/eco_fault
eco-fault: SDC_FUNC = tests/cases/eco_fault.sdc
eco-fault:
	rm -rf $(ECO_FAULT) && mkdir -p $(ECO_FAULT)/reports && cp $(PART)/5_route.odb $(ECO_FAULT)/
	$(call layout,ldpc_part,$(ECO_FAULT),eco)
	grep -q '^result: repaired$$' $(ECO_FAULT)/reports/5_eco.rpt || { head -20 $(ECO_FAULT)/reports/5_eco.rpt; false; }
	grep '^round [0-9]*: ' $(ECO_FAULT)/reports/5_eco.rpt

part-final: part-eco
	$(call stage,$(PART)/6_final.stamp,$(PART)/5_eco.odb $(PART_SDC) $(PART_FLOW) flow/final.tcl flow/clock_report.tcl flow/stream.py flow/picture.tcl, \
	    $(PART)/6_final.odb $(PART)/6_final.def $(PART)/6_final.spef $(PART)/6_final.gds, \
	    $(call layout,ldpc_part,$(PART),final) && $(call stream,ldpc_part,$(PART)/6_final) && \
	    $(call picture,ldpc_part,$(PART),6_final))

# The three timing views and the LEF of the routed partition, one session
# a corner
part-views: part-final
	$(call stage,$(PART)/abstract.stamp,$(PART)/6_final.odb $(PART)/6_final.spef $(PART_SDC) $(PART_FLOW) flow/abstract.tcl, \
	    $(PART_VIEWS), \
	    $(call layout,ldpc_part,$(PART),abstract,slow) && \
	    $(call layout,ldpc_part,$(PART),abstract,typical) && \
	    $(call layout,ldpc_part,$(PART),abstract,fast))

part-abstract: part-views

# Parasitics of a routed level, extracted from its DEF in OpenROAD as the
# sign-off extracts them: $(call extract_rc,level,folder). The top reads
# the partition's LEF.
extract_rc = $(call stage,$(2)/6_final.rc.stamp,$(2)/6_final.def flow/extract.tcl $(if $(filter ldpc_top,$(1)),$(PART)/abstract/ldpc_part.lef), \
    $(2)/6_final.rc.spef, \
    mkdir -p $(2)/logs && LEVEL=$(1) BUILD=$(2) openroad -threads $(THREADS) -no_init -no_splash -exit \
        -log $(2)/logs/extract.log flow/extract.tcl > /dev/null || { tail -n 20 $(2)/logs/extract.log; false; })

# The port budget registers that the sign-off picks at one corner, for the
# flat timing: $(call flat_references,corner)
flat_references = mkdir -p $(TOP)/logs && LEVEL=ldpc_top BUILD=$(TOP) CORNER=$(1) \
    openroad -threads $(THREADS) -no_init -no_splash -exit -log $(TOP)/logs/flat_references_$(1).log \
        scripts/flat_references.tcl > /dev/null || { tail -n 20 $(TOP)/logs/flat_references_$(1).log; false; }

# The same registers for the hand-off views, a file a level and corner in
# the hand-off folder: $(call handoff_references,level,build,corner)
handoff_references = mkdir -p $(HANDOFF)/logs $(HANDOFF)/reports && LEVEL=$(1) BUILD=$(2) CORNER=$(3) \
    REFERENCE_OUT=$(HANDOFF)/reports/$(1)_$(3).reference \
    openroad -threads $(THREADS) -no_init -no_splash -exit -log $(HANDOFF)/logs/references_$(1)_$(3).log \
        scripts/flat_references.tcl > /dev/null || { tail -n 20 $(HANDOFF)/logs/references_$(1)_$(3).log; false; }

# The partition's views for the tops' sign-off and the hand-off, on those
# parasitics, one session a corner
PART_SIGNOFF_VIEWS = $(PART)/views/ldpc_part.lef \
                     $(foreach corner,slow typical fast,$(PART)/views/ldpc_part_$(corner).lib)
part-signoff-views: part-views
	$(call extract_rc,ldpc_part,$(PART))
	$(call stage,$(PART)/views.stamp,$(PART)/6_final.odb $(PART)/6_final.rc.spef $(PART_SDC) $(PART_FLOW) flow/abstract.tcl flow/views.tcl, \
	    $(PART_SIGNOFF_VIEWS), \
	    $(call layout,ldpc_part,$(PART),views,slow) && \
	    $(call layout,ldpc_part,$(PART),views,typical) && \
	    $(call layout,ldpc_part,$(PART),views,fast))

# The whole sign-off of the routed partition, in a folder of its own; its
# figures go to runs/signoff.csv
SIGNOFF_OUT ?= build/signoff/ldpc_part
# The partition's testbench drives it through ECO 2's top (designs/ldpc_part.json)
part-signoff: part-views eco2-source
	signoff run $(PART_CONFIG) -j $(THREADS) --out $(SIGNOFF_OUT) -D layout=$(PART)/6_final --record

# --------------------------------------------------------------------------
# Top, with the partition's placed views
# --------------------------------------------------------------------------

# The partition's slow view joins the top's synthesis once it exists
PART_BOX_LIB = $$(ls $(PART)/abstract/ldpc_part_slow.lib 2>/dev/null)

top-synth:
	$(call stage,$(TOP)/synth.stamp,$(TOP_RTL) $(TOP_SDC) $(PART_BOX_LIB) tools/synth.tcl tools/synth_stats.py, \
	    $(TOP)/synth.v $(TOP)/synth.stats, \
	    $(call synthesize,ldpc_top,$(TOP_RTL),$(TOP_FUNC_SDC),$(TOP),ldpc_part,$(PART_BOX_LIB)))

# Area of each of the top's units, from a build that keeps every module
top-units:
	$(call stage,$(TOP)/units/units.stamp,$(TOP_RTL) $(TOP_SDC) $(PART_BOX_LIB) tools/synth.tcl, \
	    $(TOP)/units/synth.log, \
	    $(call synthesize_units,ldpc_top,$(TOP_RTL),$(TOP_FUNC_SDC),$(TOP)/units,ldpc_part,$(PART_BOX_LIB)))

top-floorplan: part-abstract top-synth
	$(call stage,$(TOP)/2_floorplan.stamp,$(TOP)/synth.v $(PART_VIEWS) $(TOP_SDC) $(TOP_FLOW) flow/floorplan.tcl, \
	    $(TOP)/2_floorplan.odb, $(call layout,ldpc_top,$(TOP),floorplan))

top-gplace: top-floorplan
	$(call stage,$(TOP)/3_gplace.stamp,$(TOP)/2_floorplan.odb $(PART_VIEWS) $(TOP_SDC) $(TOP_FLOW) flow/gplace.tcl, \
	    $(TOP)/3_gplace.odb, $(call layout,ldpc_top,$(TOP),gplace))

top-place: top-gplace
	$(call stage,$(TOP)/3_place.stamp,$(TOP)/3_gplace.odb $(PART_VIEWS) $(TOP_SDC) $(TOP_FLOW) flow/place.tcl, \
	    $(TOP)/3_place.odb $(TOP)/3_place.def, \
	    $(call layout,ldpc_top,$(TOP),place) && $(call picture,ldpc_top,$(TOP)))

top-cts: top-place
	$(call stage,$(TOP)/4_cts.stamp,$(TOP)/3_place.odb $(PART_VIEWS) $(PART)/reports/6_final.clock.rpt $(TOP_SDC) $(TOP_FLOW) flow/cts_top.tcl flow/clock_report_top.tcl, \
	    $(TOP)/4_cts.odb, $(call layout,ldpc_top,$(TOP),cts_top))

top-grt: top-cts
	$(call stage,$(TOP)/5_1_grt.stamp,$(TOP)/4_cts.odb $(PART_VIEWS) $(PART)/reports/6_final.clock.rpt $(TOP_SDC) $(TOP_FLOW) flow/grt_top.tcl flow/clock_report_top.tcl, \
	    $(TOP)/5_1_grt.odb, $(call layout,ldpc_top,$(TOP),grt_top))

top-route: top-grt
	$(call stage,$(TOP)/5_route.stamp,$(TOP)/5_1_grt.odb $(PART_VIEWS) $(TOP_SDC) $(TOP_FLOW) flow/route_top.tcl, \
	    $(TOP)/5_route.odb, $(call layout,ldpc_top,$(TOP),route_top))

top-eco: top-route
	$(call stage,$(TOP)/5_eco.stamp,$(TOP)/5_route.odb $(PART_VIEWS) $(TOP_SDC) $(TOP_FLOW) flow/eco.tcl $(REFERENCE_FLOW), \
	    $(TOP)/5_eco.odb, $(call port_references,$(TOP),5_route) $(call layout,ldpc_top,$(TOP),eco))

# The top's own GDS leaves the partition empty, and the partition's routed
# GDS is merged into it after; the picture is drawn from the merged GDS
top-final: top-eco
	$(call stage,$(TOP)/6_final.stamp,$(TOP)/5_eco.odb $(PART_VIEWS) $(PART)/reports/6_final.clock.rpt $(PART)/6_final.gds $(TOP_SDC) $(TOP_FLOW) flow/final_top.tcl flow/clock_report_top.tcl flow/stream.py flow/merge_gds.py flow/gds_picture.py $(REFERENCE_FLOW), \
	    $(TOP)/6_final.odb $(TOP)/6_final.def $(TOP)/6_final.v $(TOP)/6_final.spef $(TOP)/6_final.gds $(TOP)/reports/6_final.reference, \
	    $(call layout,ldpc_top,$(TOP),final_top) && $(call port_references,$(TOP),6_final) $(stream_top) && \
	    klayout -zz -r flow/gds_picture.py -rd gds=$(TOP)/6_final.gds -rd out=$(TOP)/reports/6_final_gds.png \
	        -rd width=1200 -rd height=560 >> $(TOP)/logs/stream.log 2>&1)

# The whole sign-off of the routed top, in a folder of its own; its figures
# go to runs/signoff.csv
TOP_SIGNOFF_OUT ?= build/signoff/ldpc_top
top-signoff: top-final part-signoff-views
	signoff run $(TOP_CONFIG) -j $(THREADS) --out $(TOP_SIGNOFF_OUT) -D top=$(TOP) -D partition=$(PART) --record

# Top and partitions timed as one netlist, in both modes at the slow and
# fast corners, and a top netlist without u_part3, which must fail
# Each corner is timed in a session of its own, with the port budgets on
# the registers that the sign-off picks at that corner, and both levels'
# parasitics extracted as the sign-off extracts them. Every step runs, and
# the target fails after if any did.
flat-timing: top-final part-signoff-views
	$(call extract_rc,ldpc_top,$(TOP))
	$(call flat_references,slow)
	$(call flat_references,fast)
	@status=0; \
	for mode in func shift; do for corner in slow fast; do \
	    $(call flat_timing,$$mode,$$mode,$$corner) || status=1; \
	done; done; exit $$status

flat-timing-fault: top-final part-signoff-views
	$(call extract_rc,ldpc_top,$(TOP))
	$(call flat_references,slow)
	python3 scripts/drop_instance.py u_part3 < $(TOP)/6_final.v > $(TOP)/flat_fault.v
	if $(call flat_timing,func,fault,slow,$(TOP)/flat_fault.v); then \
	    echo "flat timing passed without u_part3"; false; fi
	grep "flat_timing: error: u_part3" $(TOP)/logs/flat_timing_fault_slow.log

# The top's own registers timed with the partitions by their views, as the
# sign-off times them, and flat; VIEWS may name the layout's views to
# compare them too
VIEWS ?= views
COMPARE = $(TOP)/compare/$(VIEWS)
views-vs-flat: top-final part-signoff-views
	$(call extract_rc,ldpc_top,$(TOP))
	$(call flat_references,slow)
	$(call flat_references,fast)
	@for mode in func shift; do for corner in slow fast; do \
	    $(call views_vs_flat,hier,$$mode,$$corner,$(PART)/$(VIEWS),$(COMPARE)/hier_$${mode}_$${corner}.tsv) && \
	    $(call views_vs_flat,flat,$$mode,$$corner,$(PART)/$(VIEWS),$(COMPARE)/flat_$${mode}_$${corner}.tsv) && \
	    python3 scripts/views_vs_flat.py $(COMPARE)/hier_$${mode}_$${corner}.tsv $(COMPARE)/flat_$${mode}_$${corner}.tsv \
	        > $(COMPARE)/$${mode}_$${corner}.rpt && cat $(COMPARE)/$${mode}_$${corner}.rpt || exit 1; \
	done; done

# --------------------------------------------------------------------------
# ECO 1: iteration-sum register on the routed top of release 1.0
# --------------------------------------------------------------------------

.PHONY: eco1 eco1-source eco1-synth eco1-layout eco1-final eco1-signoff eco1-checks

# The release's RTL and testbenches stay as they are, and release 1.0's
# layout is built from them. Every simulation of release 1.0 and its
# sign-off's RTL checks read a copy with the assertions' mend
# (eco/assertions_rtl.patch), which changes no synthesized cell.
R10_SOURCE  ?= build/r10_source
R10_PATCHES  = eco/assertions_rtl.patch
R10_TOP_RTL  = $(addprefix $(R10_SOURCE)/,rtl/ldpc_pkg.sv $(sort $(wildcard rtl/top_*.sv)) rtl/ldpc_top.sv rtl/ldpc_part.sv $(WRAPPERS))

.PHONY: r10-source
r10-source:
	$(call stage,$(R10_SOURCE)/source.stamp,$(sort $(wildcard rtl/*.sv rtl/models/*.sv)) tb/ldpc_tb.sv tb/window_checks.sv tests/xprop_tb.sv $(R10_PATCHES), \
	    $(R10_TOP_RTL) $(R10_SOURCE)/tb/ldpc_tb.sv, \
	    rm -rf $(R10_SOURCE)/rtl $(R10_SOURCE)/tb $(R10_SOURCE)/tests && mkdir -p $(R10_SOURCE)/tests && \
	    cp -r rtl tb $(R10_SOURCE)/ && cp tests/xprop_tb.sv $(R10_SOURCE)/tests/ && \
	    for patch in $(R10_PATCHES); do patch -s -p1 -d $(R10_SOURCE) < $$patch; done)

# The ECO's changes are patches, applied to that copy, and its layout is an
# edit of the release's routed top.
ECO            ?= build/ldpc_top_eco1
ECO_SOURCE     ?= build/eco1_source
ECO_PATCHES     = $(sort $(wildcard eco/eco1_*.patch))
ECO_TOP_RTL     = $(addprefix $(ECO_SOURCE)/,$(TOP_RTL))
ECO_SIGNOFF_OUT ?= build/signoff/ldpc_top_eco1

eco1: eco1-final

eco1-source: r10-source
	$(call stage,$(ECO_SOURCE)/source.stamp,$(R10_SOURCE)/source.stamp $(ECO_PATCHES), \
	    $(ECO_TOP_RTL) $(ECO_SOURCE)/tb/ldpc_tb.sv, \
	    rm -rf $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb $(ECO_SOURCE)/tests && mkdir -p $(ECO_SOURCE) && \
	    cp -r $(R10_SOURCE)/rtl $(R10_SOURCE)/tb $(R10_SOURCE)/tests $(ECO_SOURCE)/ && \
	    for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SOURCE) < $$patch; done)

eco1-synth: eco1-source
	$(call stage,$(ECO)/synth.stamp,$(ECO_TOP_RTL) $(TOP_SDC) $(PART_BOX_LIB) tools/synth.tcl tools/synth_stats.py, \
	    $(ECO)/synth.v $(ECO)/synth.stats, \
	    mkdir -p $(ECO) && $(call synthesize,ldpc_top,$(ECO_TOP_RTL),constraints/ldpc_top_func.sdc,$(ECO),ldpc_part,$(PART_BOX_LIB)))

# The cones of the new registers and of the read data register, added to
# the routed top, placed, stitched, clocked, repaired and routed
eco1-layout: export ECO_START = $(TOP)/6_final.odb
eco1-layout: top-final eco1-synth
	$(call stage,$(ECO)/5_eco.stamp,$(TOP)/6_final.odb $(ECO)/synth.v $(TOP)/synth.v $(PART_VIEWS) $(TOP_SDC) $(TOP_FLOW) \
	        constraints/ldpc_top_shift.sdc flow/eco1.tcl scripts/eco_cones.py, \
	    $(ECO)/5_eco.odb, \
	    python3 scripts/eco_cones.py --netlist $(ECO)/synth.v --release $(TOP)/synth.v --top ldpc_top \
	        --changed 'u_regs.reg_rdata*' --prefix eco1_ --out $(ECO)/eco1_cones.tcl > $(ECO)/eco1_cones.log && \
	    $(call layout,ldpc_top,$(ECO),eco1))

# The ECO's final database, netlist, parasitics, GDS and picture, as for
# the release's top
stream_eco = klayout -zz -r flow/stream.py -rd tech=$(PLATFORM)/KLayout/asap7.lyt -rd lefs="$(TOP_LEFS)" \
                 -rd design=$(ECO)/6_final.def -rd top=ldpc_top -rd cells="$(CELL_GDS)" \
                 -rd allow_empty='fakeram7_.*|ldpc_part' -rd out=$(ECO)/6_final_own.gds > $(ECO)/logs/stream.log 2>&1 && \
             klayout -zz -r flow/merge_gds.py -rd design=$(ECO)/6_final_own.gds -rd block=ldpc_part \
                 -rd block_gds=$(PART)/6_final.gds -rd allow_empty='fakeram7_.*' -rd out=$(ECO)/6_final.gds \
                 >> $(ECO)/logs/stream.log 2>&1 || { tail -20 $(ECO)/logs/stream.log; false; }

eco1-final: eco1-layout
	$(call stage,$(ECO)/6_final.stamp,$(ECO)/5_eco.odb $(PART_VIEWS) $(PART)/reports/6_final.clock.rpt $(PART)/6_final.gds $(TOP_SDC) $(TOP_FLOW) flow/final_top.tcl flow/clock_report_top.tcl flow/stream.py flow/merge_gds.py flow/top_picture.py, \
	    $(ECO)/6_final.odb $(ECO)/6_final.def $(ECO)/6_final.v $(ECO)/6_final.spef $(ECO)/6_final.gds $(ECO)/reports/6_final.reference, \
	    $(call layout,ldpc_top,$(ECO),final_top) && $(stream_eco) && \
	    klayout -zz -r flow/top_picture.py -rd gds=$(ECO)/6_final.gds -rd out=$(ECO)/reports/6_final_top.png \
	        -rd width=1200 -rd height=560 >> $(ECO)/logs/stream.log 2>&1)

eco1-signoff: eco1-final part-signoff-views
	signoff run signoff/ldpc_top_eco1.toml -j $(THREADS) --out $(ECO_SIGNOFF_OUT) -D top=$(ECO) -D release=$(TOP) \
	    -D partition=$(PART) --record

# The project's own checks on the ECO's top: flat timing, scan shift through
# every chain, the four-state simulation of the patched RTL and the targets.
# Every check runs, and the target fails after if any did.
ECO_CHECKS = $(ECO)/checks
ECO_XPROP  = $(ECO_TOP_RTL) $(addprefix $(ECO_SOURCE)/,$(sort $(wildcard rtl/part_*.sv)) $(MEMORY_MODEL) tests/xprop_tb.sv)
eco1-checks: eco1-final
	@status=0; \
	$(MAKE) --no-print-directory flat-timing TOP=$(ECO) -o top-final || status=1; \
	$(MAKE) --no-print-directory scan-sim-top TOP=$(ECO) CHECK_STAGE=6_final CHECKS=$(ECO_CHECKS) || status=1; \
	$(MAKE) --no-print-directory xprop-sim XPROP_SOURCES="$(ECO_XPROP)" CHECKS=$(ECO_CHECKS) || status=1; \
	$(MAKE) --no-print-directory targets TOP=$(ECO) CHECK_STAGE=6_final || status=1; \
	exit $$status

# --------------------------------------------------------------------------
# ECO 2: the reply word kept through a core reset, on both grades' tops
# --------------------------------------------------------------------------

.PHONY: eco2-source eco2-synth eco2-layout eco2-final eco2-signoff eco2-checks \
        grade-eco2-synth grade-eco2-layout grade-eco2-final grade-eco2-signoff grade-eco2-checks

# Release 1.1's sources with ECO 2's patches, in a copy of their own
ECO2_SOURCE  ?= build/eco2_source
ECO2_PATCHES  = $(sort $(wildcard eco/eco2_*.patch))
ECO2_TOP_RTL  = $(addprefix $(ECO2_SOURCE)/,$(TOP_RTL))

# Both grades take the same edit. The targets below build the 1.06 GHz
# grade's, on ECO 1's routed top; the grade-eco2-* targets run them again
# with the 1.15 GHz grade's folders, constraints and settings, on that
# grade's routed top.
ECO2             ?= build/ldpc_top_eco2
ECO2_BASE        ?= $(ECO)
ECO2_BASE_TARGET ?= eco1-final
ECO2_CONFIG      ?= signoff/ldpc_top_eco2.toml
ECO2_SIGNOFF_OUT ?= build/signoff/ldpc_top_eco2
ECO2_REFERENCE   ?=

eco2-source: eco1-source
	$(call stage,$(ECO2_SOURCE)/source.stamp,$(ECO_SOURCE)/source.stamp $(ECO2_PATCHES), \
	    $(ECO2_TOP_RTL) $(ECO2_SOURCE)/tb/ldpc_tb.sv, \
	    rm -rf $(ECO2_SOURCE)/rtl $(ECO2_SOURCE)/tb $(ECO2_SOURCE)/tests && mkdir -p $(ECO2_SOURCE) && \
	    cp -r $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb $(ECO_SOURCE)/tests $(ECO2_SOURCE)/ && \
	    for patch in $(ECO2_PATCHES); do patch -s -p1 -d $(ECO2_SOURCE) < $$patch; done)

eco2-synth: eco2-source
	$(call stage,$(ECO2)/synth.stamp,$(ECO2_TOP_RTL) $(TOP_SDC) $(PART_BOX_LIB) tools/synth.tcl tools/synth_stats.py, \
	    $(ECO2)/synth.v $(ECO2)/synth.stats, \
	    mkdir -p $(ECO2) && $(call synthesize,ldpc_top,$(ECO2_TOP_RTL),$(TOP_FUNC_SDC),$(ECO2),ldpc_part,$(PART_BOX_LIB)))

# The patched logic put on the routed top: the changed sinks found by
# comparing the patched netlist with the top's final netlist, new cells
# placed beside their neighbours with every other cell locked, repaired on
# global routes where they miss and routed; the routed layout then goes
# through the project's ECO step, which repairs only what misses on
# extracted wires
eco2-layout: export ECO_START = $(ECO2_BASE)/6_final.odb
eco2-layout: $(ECO2_BASE_TARGET) eco2-synth
	$(call stage,$(ECO2)/5_eco.stamp,$(ECO2_BASE)/6_final.odb $(ECO2_BASE)/6_final.v $(ECO2)/synth.v $(PART_VIEWS) $(TOP_SDC) $(TOP_FLOW) \
	        constraints/ldpc_top_shift.sdc flow/eco2.tcl flow/eco.tcl scripts/eco_changes.py scripts/eco_cones.py $(REFERENCE_FLOW), \
	    $(ECO2)/5_eco.odb, \
	    python3 scripts/eco_changes.py --netlist $(ECO2)/synth.v --layout $(ECO2_BASE)/6_final.v --top ldpc_top \
	        --libs "$(SYNTH_LIBS)" --prefix eco2_ --out $(ECO2)/eco2_changes.tcl > $(ECO2)/eco2_changes.log && \
	    $(call layout,ldpc_top,$(ECO2),eco2) && \
	    $(call port_references,$(ECO2),5_route) $(call layout,ldpc_top,$(ECO2),eco))

# Final database, netlist, parasitics, GDS and picture, as for ECO 1
stream_eco2 = klayout -zz -r flow/stream.py -rd tech=$(PLATFORM)/KLayout/asap7.lyt -rd lefs="$(TOP_LEFS)" \
                  -rd design=$(ECO2)/6_final.def -rd top=ldpc_top -rd cells="$(CELL_GDS)" \
                  -rd allow_empty='fakeram7_.*|ldpc_part' -rd out=$(ECO2)/6_final_own.gds > $(ECO2)/logs/stream.log 2>&1 && \
              klayout -zz -r flow/merge_gds.py -rd design=$(ECO2)/6_final_own.gds -rd block=ldpc_part \
                  -rd block_gds=$(PART)/6_final.gds -rd allow_empty='fakeram7_.*' -rd out=$(ECO2)/6_final.gds \
                  >> $(ECO2)/logs/stream.log 2>&1 || { tail -20 $(ECO2)/logs/stream.log; false; }

eco2-final: eco2-layout
	$(call stage,$(ECO2)/6_final.stamp,$(ECO2)/5_eco.odb $(PART_VIEWS) $(PART)/reports/6_final.clock.rpt $(PART)/6_final.gds $(TOP_SDC) $(TOP_FLOW) flow/final_top.tcl flow/clock_report_top.tcl flow/stream.py flow/merge_gds.py flow/top_picture.py $(REFERENCE_FLOW), \
	    $(ECO2)/6_final.odb $(ECO2)/6_final.def $(ECO2)/6_final.v $(ECO2)/6_final.spef $(ECO2)/6_final.gds $(ECO2)/reports/6_final.reference, \
	    $(call layout,ldpc_top,$(ECO2),final_top) && $(call port_references,$(ECO2),6_final) $(stream_eco2) && \
	    klayout -zz -r flow/top_picture.py -rd gds=$(ECO2)/6_final.gds -rd out=$(ECO2)/reports/6_final_top.png \
	        -rd width=1200 -rd height=560 >> $(ECO2)/logs/stream.log 2>&1)

eco2-signoff: eco2-final part-signoff-views
	signoff run $(ECO2_CONFIG) -j $(THREADS) --out $(ECO2_SIGNOFF_OUT) -D top=$(ECO2) -D release=$(ECO2_BASE) \
	    -D partition=$(PART) --record

# Flat timing, scan shift through the top's chains, the four-state
# simulation of ECO 2's RTL and the targets. Every check runs, and the
# target fails after if any did.
ECO2_CHECKS = $(ECO2)/checks
ECO2_XPROP  = $(ECO2_TOP_RTL) $(addprefix $(ECO2_SOURCE)/,$(sort $(wildcard rtl/part_*.sv)) $(MEMORY_MODEL) tests/xprop_tb.sv)
eco2-checks: eco2-final
	@status=0; \
	$(MAKE) --no-print-directory flat-timing TOP=$(ECO2) -o top-final || status=1; \
	$(MAKE) --no-print-directory scan-sim-top TOP=$(ECO2) CHECK_STAGE=6_final CHECKS=$(ECO2_CHECKS) || status=1; \
	$(MAKE) --no-print-directory xprop-sim XPROP_SOURCES="$(ECO2_XPROP)" CHECKS=$(ECO2_CHECKS) || status=1; \
	$(MAKE) --no-print-directory targets TOP=$(ECO2) CHECK_STAGE=6_final TARGETS_REFERENCE="$(ECO2_REFERENCE)" || status=1; \
	exit $$status

# The 1.15 GHz grade's edit, on its routed top and partition. Its pins are
# held to release 1.1's top, as for the grade's own top.
GRADE_ECO2      ?= build/ldpc_top_1150_eco2
GRADE_ECO2_VARS  = GRADE=1150 PART=$(GRADE_PART) \
                   PART_FUNC_SDC=constraints/ldpc_part_1150_func.sdc TOP_FUNC_SDC=constraints/ldpc_top_1150_func.sdc \
                   PIN_REFERENCE=$(ECO)/6_final.def PORT_REFERENCE_CORNER=slow \
                   ECO2=$(GRADE_ECO2) ECO2_BASE=$(GRADE_TOP) ECO2_BASE_TARGET= \
                   ECO2_CONFIG=signoff/ldpc_top_1150_eco2.toml ECO2_SIGNOFF_OUT=build/signoff/ldpc_top_1150_eco2 \
                   ECO2_REFERENCE="--reference-part-def $(PART)/6_final.def --reference-top-def $(ECO)/6_final.def"
grade_eco2_make  = $(MAKE) --no-print-directory $(GRADE_ECO2_VARS) $(1)

grade-eco2-synth: eco2-source
	$(call grade_eco2_make,eco2-synth)

grade-eco2-layout: grade-top eco2-source
	$(call grade_eco2_make,eco2-layout)

grade-eco2-final: grade-eco2-layout
	$(call grade_eco2_make,eco2-final)

grade-eco2-signoff: grade-eco2-final
	$(call grade_eco2_make,eco2-signoff)

grade-eco2-checks: grade-eco2-final
	$(call grade_eco2_make,eco2-checks)

# --------------------------------------------------------------------------
# Speed grade 1.15 GHz: release 1.1's decoder closed at 869 ps
# --------------------------------------------------------------------------

.PHONY: grade grade-measure grade-part grade-part-gplace grade-part-equiv grade-part-signoff grade-top grade-top-signoff grade-top-picture grade-checks

# The grade builds release 1.1's RTL (release 1.0's with ECO 1's patch) to
# GDS anew at both levels, in folders of its own, with its own functional
# constraints, sign-off configurations and the layout settings that differ
# (flow/*_1150.cfg.tcl). The top is built on the grade's partition.
GRADE_PART ?= build/ldpc_part_1150
GRADE_TOP  ?= build/ldpc_top_1150
GRADE_VARS  = GRADE=1150 PART=$(GRADE_PART) TOP=$(GRADE_TOP) \
              PART_FUNC_SDC=constraints/ldpc_part_1150_func.sdc TOP_FUNC_SDC=constraints/ldpc_top_1150_func.sdc \
              PART_CONFIG=signoff/ldpc_part_1150.toml TOP_CONFIG=signoff/ldpc_top_1150.toml \
              SIGNOFF_OUT=build/signoff/ldpc_part_1150 TOP_SIGNOFF_OUT=build/signoff/ldpc_top_1150 \
              TOP_RTL="$(ECO_TOP_RTL)" CHECKS=$(GRADE_TOP)/checks PIN_REFERENCE=$(ECO)/6_final.def \
              PORT_REFERENCE_CORNER=slow
grade_make  = $(MAKE) --no-print-directory $(GRADE_VARS) $(1)

grade: grade-top

# Release 1.1's routed partition, ECO 1's routed top and the flat design
# timed under the grade's constraints, as the grade's plan starts from
# them: each must miss 869 ps, and the reports give the failing endpoints
# by class
GRADE_MEASURE ?= build/grade_1150_measure
grade-measure: eco1-final
	$(call measure_level,ldpc_part,$(PART),$(GRADE_MEASURE),1150)
	$(call measure_level,ldpc_top,$(ECO),$(GRADE_MEASURE),1150)
	scripts/expect_failure partition_at_869 '^ +fail setup/func/SS' $(GRADE_MEASURE)/signoff_part.log \
	    signoff run signoff/ldpc_part_1150.toml --only slack -j $(THREADS) --out $(GRADE_MEASURE)/signoff_part \
	        -D layout=$(PART)/6_final
	scripts/expect_failure top_at_869 '^ +fail setup/func/SS' $(GRADE_MEASURE)/signoff_top.log \
	    signoff run signoff/ldpc_top_1150.toml --only slack -j $(THREADS) --out $(GRADE_MEASURE)/signoff_top \
	        -D top=$(ECO) -D partition=$(PART)
	mkdir -p $(GRADE_MEASURE)/flat/reports
	ln -sf $(realpath $(ECO))/6_final.v $(realpath $(ECO))/6_final.def $(GRADE_MEASURE)/flat/
	scripts/expect_failure flat_at_869 '^flat_timing: error: [0-9]+ figures of negative slack' $(GRADE_MEASURE)/flat.log \
	    $(MAKE) --no-print-directory flat-timing GRADE=1150 TOP=$(GRADE_MEASURE)/flat -o top-final

grade-part-gplace: eco1-source
	$(call grade_make,part-gplace)

grade-part: eco1-source
	$(call grade_make,part-views)

grade-part-equiv:
	$(call grade_make,part-equiv)

grade-part-signoff: grade-part eco2-source
	$(call grade_make,part-signoff)

grade-top: grade-part eco1-final
	$(call grade_make,top-final)

grade-top-signoff: grade-top
	$(call grade_make,top-signoff)

# The grade top's picture in the documents, drawn from its merged GDS as
# ECO 1's is. It reads the finished layout and starts no stage.
grade-top-picture:
	klayout -zz -r flow/top_picture.py -rd gds=$(GRADE_TOP)/6_final.gds -rd out=doc/images/ldpc_top_1150.png \
	    -rd width=1200 -rd height=560

# The project's own checks on the grade's top: flat timing at 869 ps, scan
# shift through every chain of both levels, the four-state simulation of
# release 1.1's RTL, and the targets, with outline, pins, supply pins and
# pin order held to release 1.1's top and partition. Every check runs, and
# the target fails after if any did.
grade-checks: grade-top
	@status=0; \
	$(call grade_make,flat-timing -o top-final) || status=1; \
	$(call grade_make,scan-sim CHECK_STAGE=6_final) || status=1; \
	$(call grade_make,xprop-sim XPROP_SOURCES="$(ECO_XPROP)") || status=1; \
	$(call grade_make,targets CHECK_STAGE=6_final TARGETS_REFERENCE="--reference-part-def $(PART)/6_final.def --reference-top-def $(ECO)/6_final.def") || status=1; \
	exit $$status

# --------------------------------------------------------------------------
# Housekeeping
# --------------------------------------------------------------------------

clean-part:
	rm -rf $(PART)

clean-top:
	rm -rf $(TOP)

# --------------------------------------------------------------------------
# Own checks: scan shift, unknown outputs after reset, layout targets
# --------------------------------------------------------------------------

include tools/checks.mk

.PHONY: scan-sim scan-sim-part scan-sim-top scan-sim-faults xprop-sim xprop-sim-faults targets targets-faults

CHECKS           = build/checks
CHECK_STAGE     ?= 3_place
PART_CHECK_STAGE ?= $(CHECK_STAGE)
TOP_CHECK_STAGE  ?= $(CHECK_STAGE)
PART_CHECK_DEF   = $(PART)/$(PART_CHECK_STAGE).def
TOP_CHECK_DEF    = $(TOP)/$(TOP_CHECK_STAGE).def
PART_LEF         = $(PART)/abstract/ldpc_part.lef
MEMORY_MODEL     = rtl/models/fakeram7_64x28.sv

# Verilog of a level's DEF: $(call def_netlist,def,verilog[,more LEFs])
def_netlist = mkdir -p $(dir $(2)) && NETLIST_DEF=$(1) NETLIST_OUT=$(2) NETLIST_LEFS="$(3)" \
    openroad -no_init -no_splash -threads 4 -exit scripts/scan_netlist.tcl > $(2:.v=.log) 2>&1 \
    || { tail -20 $(2:.v=.log); false; }

# Shift through chains: $(call scan_sim,netlist,folder,top,chains,clocks[,options])
scan_sim = python3 scripts/scan_sim.py --netlist $(1) --out $(2) --top $(3) --chains $(4) --clocks $(5) \
    --model $(MEMORY_MODEL) --simulator '$(SCAN_SIMULATOR)' $(6)

# The partition's six chains, then the top's own three and the 48 that
# pass the partitions, each partition standing in with one flop a chain
scan-sim: scan-sim-part scan-sim-top

scan-sim-part:
	$(call def_netlist,$(PART_CHECK_DEF),$(CHECKS)/scan/ldpc_part.v)
	$(call scan_sim,$(CHECKS)/scan/ldpc_part.v,$(CHECKS)/scan/part,ldpc_part,0-5,clk)

scan-sim-top:
	$(call def_netlist,$(TOP_CHECK_DEF),$(CHECKS)/scan/ldpc_top.v,$(PART_LEF))
	$(call scan_sim,$(CHECKS)/scan/ldpc_top.v,$(CHECKS)/scan/top,ldpc_top,0-50,clk reg_clk, \
	    --box ldpc_part --box-netlist $(PART)/synth.v)

# One flop's scan enable lost, which only the shift shows, and two chains'
# ends crossed
SCAN_FAULTS = $(CHECKS)/scan/faults
scan-sim-faults:
	$(call def_netlist,$(PART_CHECK_DEF),$(CHECKS)/scan/ldpc_part.v)
	python3 tests/cases/scan_faults.py $(CHECKS)/scan/ldpc_part.v $(SCAN_FAULTS)
	scripts/expect_failure enable_lost '^FAIL  chain [0-9]+: pattern not seen' $(SCAN_FAULTS)/enable_lost.log \
	    $(call scan_sim,$(SCAN_FAULTS)/enable_lost.v,$(SCAN_FAULTS)/enable_lost,ldpc_part,0-5,clk)
	scripts/expect_failure outputs_swapped '^FAIL  chain 1 ends on scan_out\[2\]' $(SCAN_FAULTS)/outputs_swapped.log \
	    $(call scan_sim,$(SCAN_FAULTS)/outputs_swapped.v,$(SCAN_FAULTS)/outputs_swapped,ldpc_part,0-5,clk)

# Both resets from power-up, then each alone with the other domain unknown
XPROP_SOURCES = $(R10_TOP_RTL) $(addprefix $(R10_SOURCE)/,$(sort $(wildcard rtl/part_*.sv)) $(MEMORY_MODEL) tests/xprop_tb.sv)
xprop_case = $(call xprop_command,$(XPROP_SOURCES),$(2),$(3)) > $(CHECKS)/xprop/$(1).log 2>&1 \
    && grep -q '^XPROP PASS$$' $(CHECKS)/xprop/$(1).log && grep '^xprop:' $(CHECKS)/xprop/$(1).log \
    || { tail -n 20 $(CHECKS)/xprop/$(1).log; echo "xprop-sim: case $(1) failed"; false; }

xprop-sim: r10-source
	@mkdir -p $(CHECKS)/xprop
	$(call xprop_case,both,+case=both)
	$(call xprop_case,core,+case=core)
	$(call xprop_case,reg,+case=reg,unreset core)

# Each reset left out of the stimulus while its domain is still checked,
# and ECO 2's RTL with the register side of release 1.1, which copies the
# unknown reply word when the register reset ends after the core reset
XPROP_HALF_ECO2 = $(CHECKS)/xprop/half_eco2
xprop-sim-faults: eco2-source
	@mkdir -p $(CHECKS)/xprop
	rm -rf $(XPROP_HALF_ECO2) && mkdir -p $(XPROP_HALF_ECO2) && cp -r $(ECO2_SOURCE)/rtl $(ECO2_SOURCE)/tests $(XPROP_HALF_ECO2)/ \
	    && cp $(ECO_SOURCE)/rtl/top_regs.sv $(XPROP_HALF_ECO2)/rtl/
	scripts/expect_failure copies_after_resets 'XPROP FAIL: [0-9]+ unknown output samples' $(CHECKS)/xprop/half_eco2.log \
	    $(call xprop_command,$(addprefix $(XPROP_HALF_ECO2)/,$(patsubst $(ECO_SOURCE)/%,%,$(ECO_XPROP))),+case=both)
	scripts/expect_failure core_reset_left_out 'XPROP FAIL' $(CHECKS)/xprop/skip_core.log \
	    $(call xprop_command,$(XPROP_SOURCES),+case=both +skip=core,unreset core)
	scripts/expect_failure reg_reset_left_out 'XPROP FAIL' $(CHECKS)/xprop/skip_reg.log \
	    $(call xprop_command,$(XPROP_SOURCES),+case=both +skip=reg,unreset register domain)

# Plan targets of both levels that the sign-off does not measure
targets:
	python3 scripts/check_targets.py --part-def $(PART_CHECK_DEF) --top-def $(TOP_CHECK_DEF) --part-lef $(PART_LEF) \
	    --netlists $(PART) --netlists $(TOP) $(TARGETS_REFERENCE)

targets-faults:
	scripts/check_targets_faults $(PART_CHECK_DEF) $(TOP_CHECK_DEF) $(PART_LEF)

# --------------------------------------------------------------------------
# Slot windows of every partition, outside the sign-off bench
# --------------------------------------------------------------------------

.PHONY: window-sim window-sim-faults

# The testbench with a checker bound to each slot sequencer and one to each
# partition's xchg_syn, which the sign-off bench may not hold because they
# reach inside the design. The runs fill both slots, stop blocks early and
# reset the core mid-block. They run on ECO 2's RTL and testbench, whose partitions are
# those of every release, since the tops without ECO 2 fail core_reset.
WINDOW         = $(CHECKS)/window
WINDOW_TESTS   = converge hard core_reset
WINDOW_SOURCE ?= $(ECO2_SOURCE)/rtl
WINDOW_BENCH  ?= $(ECO2_SOURCE)/tb/ldpc_tb.sv
WINDOW_OUT    ?= $(WINDOW)/rtl
WINDOW_RTL     = $(TOP_RTL) $(sort $(wildcard rtl/part_*.sv)) $(sort $(wildcard rtl/models/*.sv))
window_sources = $(patsubst rtl/%,$(1)/%,$(WINDOW_RTL)) $(WINDOW_BENCH) tb/window_checks.sv

window-sim: eco2-source
	$(call window_build,$(call window_sources,$(WINDOW_SOURCE)),$(WINDOW_OUT))
	status=0; for test in $(WINDOW_TESTS); do \
	    log=$(WINDOW_OUT)/$$test.log; \
	    $(call window_run,$(WINDOW_OUT),$$test) > $$log 2>&1 \
	        && grep -q '^BENCH PASS$$' $$log && grep -q '^WINDOW PASS$$' $$log \
	        && echo "pass  $$test: $$(grep -m 1 '^CHECKED partition windows' $$log)" \
	        || { status=1; echo "FAIL  $$test"; grep -m 1 -E 'WINDOW FAIL|BENCH FAIL' $$log || tail -n 5 $$log; }; \
	done; [ $$status = 0 ]

# Copies of the RTL with one change of a sign-off's surviving mutants each:
# the top's 4, 92 and 97 and the partition's 11. The checkers must fail on
# mutants 92, 97 and 11. Mutant 4 is proved equivalent on its sequencer
# (mutant-equiv), so its copy must pass.
window_copy = rm -rf $(WINDOW)/$(1) && mkdir -p $(WINDOW)/$(1) && cp -r $(ECO2_SOURCE)/rtl $(WINDOW)/$(1)/ \
    && patch -s -p1 -d $(WINDOW)/$(1) < tests/cases/$(1).patch
window_mutant = $(MAKE) --no-print-directory window-sim WINDOW_SOURCE=$(WINDOW)/$(1)/rtl WINDOW_OUT=$(WINDOW)/$(1)

window-sim-faults: eco2-source
	$(call window_copy,mutant_92)
	scripts/expect_failure mutant_92 'WINDOW FAIL.*u_part5\.u_seq_b' $(WINDOW)/mutant_92.log \
	    $(call window_mutant,mutant_92)
	$(call window_copy,mutant_97)
	scripts/expect_failure mutant_97 'WINDOW FAIL.*u_part0\.u_seq_' $(WINDOW)/mutant_97.log \
	    $(call window_mutant,mutant_97)
	$(call window_copy,mutant_11)
	scripts/expect_failure mutant_11 'WINDOW FAIL.*u_part[0-7]\.u_syn_check: xchg_syn' $(WINDOW)/mutant_11.log \
	    $(call window_mutant,mutant_11)
	$(call window_copy,mutant_4)
	$(call window_mutant,mutant_4) > $(WINDOW)/mutant_4.log 2>&1 \
	    && echo "passed  mutant_4: equivalent, not caught" \
	    || { tail -n 10 $(WINDOW)/mutant_4.log; echo "window-sim-faults: mutant 4 failed the checker"; false; }

# Mutant 4 of the top's sign-off proved on slot B's sequencer alone. The
# sequencer is synthesized from a patched copy, proved equal to that copy
# and then to the RTL as it stands. MUTANT_PATCH may name another change,
# with MUTANT_TOP, MUTANT_RTL and MUTANT_SDC for another module: the fault
# sets another bit of the same comparison, which must fail.
MUTANT_EQ       ?= $(CHECKS)/mutant_eq
MUTANT_EQ_FAULT ?= $(CHECKS)/mutant_eq_fault
MUTANT_PATCH    ?= tests/cases/mutant_4_seq.patch
MUTANT_TOP      ?= part_seq_b
MUTANT_RTL      ?= rtl/ldpc_pkg.sv rtl/part_seq.sv tests/cases/part_seq_b.sv
MUTANT_SDC      ?= tests/cases/part_seq.sdc
MUTANT_COPY      = $(patsubst rtl/%,$(MUTANT_EQ)/rtl/%,$(MUTANT_RTL))

.PHONY: mutant-equiv mutant-equiv-fault

# The SLVT share bounds the leakage of a whole level and means nothing for
# a mutant's proof, so it is lifted here
mutant-equiv: SLVT_MAX = 100
mutant-equiv:
	rm -rf $(MUTANT_EQ) && mkdir -p $(MUTANT_EQ) && cp -r rtl $(MUTANT_EQ)/ && patch -s -p1 -d $(MUTANT_EQ) < $(MUTANT_PATCH)
	$(call synthesize,$(MUTANT_TOP),$(MUTANT_COPY),$(MUTANT_SDC),$(MUTANT_EQ))
	$(call equivalence,$(MUTANT_TOP),$(MUTANT_COPY),$(MUTANT_EQ),eq_mutant)
	$(call equivalence,$(MUTANT_TOP),$(MUTANT_RTL),$(MUTANT_EQ),eq_rtl)
	@echo "mutant-equiv: $(MUTANT_TOP) with $(MUTANT_PATCH) proved equal to the RTL"

mutant-equiv-fault:
	scripts/expect_failure mutant_6_seq '$(EQ_FAIL_TEXT)' $(MUTANT_EQ_FAULT).log \
	    $(MAKE) --no-print-directory mutant-equiv MUTANT_PATCH=tests/cases/mutant_6_seq.patch MUTANT_EQ=$(MUTANT_EQ_FAULT)

# --------------------------------------------------------------------------
# Testbench at both core periods, and its faults at the edges of the resets
# --------------------------------------------------------------------------

.PHONY: bench-periods bench-faults

# Every test of the design's list at 943 and 869 ps on one RTL set and its
# bench: release 1.0 (BENCH_SET=r10), release 1.1 (r11) or ECO 2 (eco2).
# The sign-off's list holds 12 runs, its maximum, so the bench's own runs
# after them are run here alone.
BENCH           = $(CHECKS)/bench
BENCH_SET      ?= eco2
BENCH_PERIODS   = 0.943 0.869
BENCH_ROOT_r10  = $(R10_SOURCE)
BENCH_ROOT_r11  = $(ECO_SOURCE)
BENCH_ROOT_eco2 = $(ECO2_SOURCE)
BENCH_DESIGN    = designs/$(if $(filter r10,$(BENCH_SET)),ldpc_top,ldpc_top_eco1).json
BENCH_TESTS     = $(shell python3 -c "import json, sys; \
    print(' '.join(arg.split('=', 1)[1] for arg in json.load(open(sys.argv[1]))['bench']['plusargs']))" $(BENCH_DESIGN))
BENCH_ALL_TESTS = workload frame converge sixth params core_reset reg_reset overrun truncate registers backtoback hard
BENCH_OWN_TESTS = output_reset
bench_sources   = $(patsubst rtl/%,$(1)/rtl/%,$(WINDOW_RTL)) $(1)/tb/ldpc_tb.sv

bench-periods: eco2-source
	@[ -n "$(BENCH_ROOT_$(BENCH_SET))" ] || { echo "bench-periods: BENCH_SET must be r10, r11 or eco2"; false; }
	@[ "$(sort $(BENCH_TESTS))" = "$(sort $(BENCH_ALL_TESTS))" ] || \
	    { echo "bench-periods: $(BENCH_DESIGN) lists '$(BENCH_TESTS)', not the bench's 12 tests"; false; }
	$(call bench_build,$(call bench_sources,$(BENCH_ROOT_$(BENCH_SET))),$(BENCH)/$(BENCH_SET))
	@status=0; for period in $(BENCH_PERIODS); do for test in $(BENCH_TESTS) $(BENCH_OWN_TESTS); do \
	    log=$(BENCH)/$(BENCH_SET)/$$test.$$period.log; \
	    if $(call bench_run,$(BENCH)/$(BENCH_SET),$$test,$$period) > $$log 2>&1 && grep -q '^BENCH PASS$$' $$log; then \
	        echo "pass  $(BENCH_SET) $$period $$test"; \
	    else \
	        status=1; echo "FAIL  $(BENCH_SET) $$period $$test: $$(grep -m 1 '^BENCH FAIL at' $$log || tail -n 1 $$log)"; \
	    fi; \
	done; done; [ $$status = 0 ]

# The three sets by name, as steps of make signoff
.PHONY: bench-periods-r10 bench-periods-r11 bench-periods-eco2
bench-periods-r10 bench-periods-r11 bench-periods-eco2: bench-periods-%:
	$(MAKE) --no-print-directory bench-periods BENCH_SET=$*

# Copies of an RTL set and its bench with one fault each (tests/cases/
# bench_fault.py), which the named run must fail with the given message.
# Each fault is a target of its own in its own folder, so that two run at
# once: $(call bench_fault,fault,folder of the fault,test,periods,message)
# for ECO 2's RTL and bench, with release 1.0's as a sixth argument.
BENCH_FAULTS     = $(BENCH)/faults
BENCH_FAULT_JOBS = 2
BENCH_FAULT_RUNS =
bench_fault_copy = $(BENCH_FAULTS)/$(if $(2),r10_)$(1)
bench_fault_run  = rm -rf $(call bench_fault_copy,$(1),$(6)) && mkdir -p $(call bench_fault_copy,$(1),$(6)) \
    && cp -r $(or $(6),$(ECO2_SOURCE))/rtl $(or $(6),$(ECO2_SOURCE))/tb $(call bench_fault_copy,$(1),$(6))/ \
    && python3 tests/cases/bench_fault.py $(1) $(call bench_fault_copy,$(1),$(6))/$(2) $(ECO_SOURCE)/rtl \
    && $(call bench_build,$(call bench_sources,$(call bench_fault_copy,$(1),$(6))),$(call bench_fault_copy,$(1),$(6))) \
    && for period in $(4); do \
        scripts/expect_failure "$(if $(6),release 1.0 bench )$(1) at $$period ns" '$(5)' \
            $(call bench_fault_copy,$(1),$(6))/$(3).$$period.log \
            $(call bench_run,$(call bench_fault_copy,$(1),$(6)),$(3),$$period) || exit 1; \
    done

define bench_fault
BENCH_FAULT_RUNS += bench-fault-$(if $(6),r10-)$(1)
.PHONY: bench-fault-$(if $(6),r10-)$(1)
bench-fault-$(if $(6),r10-)$(1): eco2-source
	@$$(call bench_fault_run,$(1),$(2),$(3),$(4),$(5),$(6))
endef

# Faults of the design at the edges of both resets
$(eval $(call bench_fault,eco2_reply_cleared_in_reset,rtl,core_reset,$(BENCH_PERIODS),^BENCH FAIL.*LAST read 00000000 in register cycle [0-9]+ after edge e))
$(eval $(call bench_fault,eco2_copies_kept_after_resets,rtl,reg_reset,$(BENCH_PERIODS),^BENCH FAIL.*read [0-9a-f]+ in register cycle [0-9]+ after a register reset that ended [0-9]+ register cycles after the core reset))
$(eval $(call bench_fault,eco2_read_data_on_core_reset,rtl,core_reset,$(BENCH_PERIODS),^BENCH FAIL.*read in flight at edge e of core reset [0-9]+ returned))
$(eval $(call bench_fault,eco2_core_reset_cleared_late,rtl,core_reset,$(BENCH_PERIODS),^BENCH FAIL.*LAST read 00000100 [0-9.]+ register cycles after core reset [0-9]+ of the minimum length left reset))
$(eval $(call bench_fault,eco2_core_reset_cleared_late1,rtl,core_reset,$(BENCH_PERIODS),^BENCH FAIL.*LAST read 00000100 [0-9.]+ register cycles after core reset [0-9]+ of the minimum length left reset))
$(eval $(call bench_fault,eco2_core_reset_held_after_register_reset,rtl,reg_reset,$(BENCH_PERIODS),^BENCH FAIL.*LAST read 00000100 in register cycle 4 after a register reset that ended))
$(eval $(call bench_fault,eco2_counts_kept_in_short_reset,rtl,core_reset,$(BENCH_PERIODS),^BENCH FAIL.*register cycles after core reset [0-9]+ shorter than the minimum ended. not 0 or a later count))
$(eval $(call bench_fault,eco2_ctrl_reset_by_core_reset,rtl,registers,$(BENCH_PERIODS),^BENCH FAIL.*CTRL written in flight when the core reset began: read 00000371))
$(eval $(call bench_fault,eco2_ctrl_write_dropped_in_core_reset,rtl,registers,$(BENCH_PERIODS),^BENCH FAIL.*CTRL written in the core reset: read [0-9a-f]+. expected))
$(eval $(call bench_fault,eco2_write_dropped_after_register_reset,rtl,reg_reset,$(BENCH_PERIODS),^BENCH FAIL.*CTRL written by the request held through the register reset: read 00000371))
$(eval $(call bench_fault,eco2_read_data_late_after_register_reset,rtl,reg_reset,$(BENCH_PERIODS),^BENCH FAIL.*ID in the cycle after a register reset: read 00000000))
$(eval $(call bench_fault,core_reset_early,rtl,core_reset,$(BENCH_PERIODS),^BENCH FAIL.*LAST in the first register cycle after core reset [0-9]+ of the minimum length))
$(eval $(call bench_fault,register_reset_early,rtl,reg_reset,$(BENCH_PERIODS),^BENCH FAIL.*a read sampled at edge e of the register reset was not acknowledged))
$(eval $(call bench_fault,eco2_stop_en_not_sent,rtl,registers,$(BENCH_PERIODS),^BENCH FAIL.*final LAST: read [0-9a-f]+. expected 00000006))
$(eval $(call bench_fault,iters_writes_stop_en,rtl,registers,$(BENCH_PERIODS),^BENCH FAIL.*CTRL after writes to unmapped addresses: read 00000240))

# The assertions' mend taken out of the collector
$(eval $(call bench_fault,assertions_unmended,rtl,output_reset,$(BENCH_PERIODS),a_run_length))

# Faults of the bench's own placement and coverage checks, two of them also
# in release 1.0's bench of three status registers
$(eval $(call bench_fault,bench_one_parity,tb,core_reset,$(BENCH_PERIODS),^BENCH FAIL.*bench: no read in register cycle [0-9]+ after edge e))
$(eval $(call bench_fault,bench_parity_by_phase,tb,core_reset,$(BENCH_PERIODS),^BENCH FAIL.*bench: [A-Z]+ never read in register cycle [0-9]+ after edge e in phase [0-9]))
$(eval $(call bench_fault,bench_one_block,tb,core_reset,$(BENCH_PERIODS),^BENCH FAIL.*bench: LAST bit [0-9] never set before a core reset))
$(eval $(call bench_fault,bench_no_beat_after_register_reset,tb,reg_reset,$(BENCH_PERIODS),^BENCH FAIL.*bench: no beat in the first register cycle after any register reset))
$(eval $(call bench_fault,bench_reset_one_cycle_long,tb,core_reset,$(BENCH_PERIODS),^BENCH FAIL.*bench: core reset [0-9]+ lasted [0-9.]+ ns from edge e to edge f. not the minimum))
$(eval $(call bench_fault,bench_minimum_read_late,tb,core_reset,$(BENCH_PERIODS),^BENCH FAIL.*bench: first read after core reset [0-9]+ sampled at register edge [0-9]+. not [0-9]+ at the end of register cycle))
$(eval $(call bench_fault,bench_short_reset_at_minimum,tb,core_reset,$(BENCH_PERIODS),^BENCH FAIL.*bench: core reset [0-9]+ lasted [0-9.]+ ns. not shorter than the minimum))
$(eval $(call bench_fault,bench_reset_edge_late,tb,core_reset,$(BENCH_PERIODS),^BENCH FAIL.*bench: edge e of core reset [0-9]+ not in the register cycle after edge))
$(eval $(call bench_fault,bench_register_reset_gap_off,tb,reg_reset,$(BENCH_PERIODS),^BENCH FAIL.*bench: register reset [0-9]+ did not begin in the core reset and end [0-9]+ register cycles after it))
$(eval $(call bench_fault,bench_both_resets_one_parity,tb,reg_reset,$(BENCH_PERIODS),^BENCH FAIL.*bench: no read in register cycle [0-9]+ after a register reset that ended after a core reset))
$(eval $(call bench_fault,bench_one_parity,tb,core_reset,$(BENCH_PERIODS),^BENCH FAIL.*bench: no read in register cycle [0-9]+ after edge e,$(R10_SOURCE)))
$(eval $(call bench_fault,bench_reset_edge_late,tb,core_reset,$(BENCH_PERIODS),^BENCH FAIL.*bench: edge e of core reset [0-9]+ not in the register cycle after edge,$(R10_SOURCE)))

# A design whose test list cannot be read, or holds one test
BENCH_FAULT_RUNS += bench-fault-no-tests bench-fault-one-test
.PHONY: bench-fault-no-tests bench-fault-one-test
bench-fault-no-tests: eco2-source
	@scripts/expect_failure "bench-periods without a test list" "^bench-periods: .* lists .*, not the bench.s 12 tests" \
	    $(BENCH_FAULTS)/no_tests.log $(MAKE) --no-print-directory bench-periods BENCH_DESIGN=$(BENCH_FAULTS)/none.json \
	    -o eco1-source -o eco2-source
bench-fault-one-test: eco2-source
	@scripts/expect_failure "bench-periods with one test" "^bench-periods: .* lists .*, not the bench.s 12 tests" \
	    $(BENCH_FAULTS)/one_test.log $(MAKE) --no-print-directory bench-periods BENCH_DESIGN=tests/cases/bench_one_test.json \
	    -o eco1-source -o eco2-source

# Every fault, two at a time once the sources are made
bench-faults: eco2-source
	@$(MAKE) --no-print-directory -j $(BENCH_FAULT_JOBS) $(BENCH_FAULT_RUNS) -o eco1-source -o eco2-source

# --------------------------------------------------------------------------
# Sign-off of both levels
# --------------------------------------------------------------------------

# Rebuilds both levels to GDS, runs the sign-off on the partition and then
# on the top, and the project's own checks of what the sign-off leaves out;
# then the same for the top of ECO 1, the top of ECO 2 at 943 ps, both
# levels of the 1.15 GHz grade and the grade's top with ECO 2. The testbench
# runs at both core periods on release 1.0's, release 1.1's and ECO 2's RTL.
# A step that fails is reported and the later steps still run, so that one
# run gives every verdict. A failed step counts as listed when
# signoff/pending has a row whose key starts with the step's name and a
# colon, and the run exits with an error when a failed step is not listed.
SIGNOFF_STEPS = flat-timing "scan-sim CHECK_STAGE=6_final" xprop-sim window-sim "targets CHECK_STAGE=6_final" \
                bench-periods-r10 eco1-signoff eco1-checks bench-periods-r11 eco2-signoff eco2-checks bench-periods-eco2 bench-faults \
                grade-part-signoff grade-top-signoff grade-checks grade-eco2-signoff grade-eco2-checks

.PHONY: signoff
signoff: part-signoff top-signoff
	@failed=""; for step in $(SIGNOFF_STEPS); do \
	    echo "signoff step: $$step"; \
	    $(MAKE) --no-print-directory $$step || failed="$$failed, $$step"; \
	done; \
	if [ -n "$$failed" ]; then \
	    unlisted=0; echo "signoff: failed steps: $${failed#, }"; \
	    for step in $$(echo "$${failed#, }" | tr -d ' ' | tr ',' ' '); do \
	        name=$${step%%CHECK_STAGE*}; \
	        if grep -q "^$$name:" signoff/pending; then echo "  $$name: listed in signoff/pending"; \
	        else echo "  $$name: not listed"; unlisted=1; fi; \
	    done; \
	    [ $$unlisted = 0 ]; \
	fi

# --------------------------------------------------------------------------
# Hand-off views
# --------------------------------------------------------------------------

.PHONY: handoff handoff-views handoff-check handoff-faults grade-handoff

# Views of both levels for the PHY's integration, written from the final
# layouts and read back. handoff-views has no layout prerequisite, so that
# it can be run on a finished build alone.
HANDOFF         ?= build/handoff
HANDOFF_FAULT   ?= build/handoff_fault
HANDOFF_CORNERS  = slow typical fast

# The views are of ECO 2's top at 943 ps unless HANDOFF_TOP names another
# build of the top
HANDOFF_TOP     ?= build/ldpc_top_eco2

handoff: eco2-final part-signoff-views
	$(MAKE) --no-print-directory handoff-views
	$(MAKE) --no-print-directory grade-handoff

# The 1.15 GHz grade's views, in a folder of their own
GRADE_HANDOFF ?= build/handoff_1150
grade-handoff: grade-eco2-final
	$(call grade_make,part-signoff-views)
	$(call grade_make,handoff-views HANDOFF=$(GRADE_HANDOFF) HANDOFF_TOP=build/ldpc_top_1150_eco2 \
	    HANDOFF_SIGNOFF_TOP=build/signoff/ldpc_top_1150_eco2)

handoff-views: export TOP_BUILD = $(HANDOFF_TOP)
handoff-views:
	$(call extract_rc,ldpc_top,$(HANDOFF_TOP))
	mkdir -p $(HANDOFF)
	rm -f $(HANDOFF)/ldpc_*.* $(HANDOFF)/pin_order.csv $(HANDOFF)/notes.rst $(HANDOFF)/logs/*.log $(HANDOFF)/reports/*
	cp $(HANDOFF_TOP)/6_final.gds $(HANDOFF)/ldpc_top.gds
	cp $(HANDOFF_TOP)/6_final.v $(HANDOFF)/ldpc_top.v
	cp $(HANDOFF_TOP)/6_final.rc.spef $(HANDOFF)/ldpc_top_rcx_typical.spef
	cp $(PART_SIGNOFF_VIEWS) $(HANDOFF)/
	cp $(PART)/6_final.v $(HANDOFF)/ldpc_part.v
	cp $(PART)/6_final.rc.spef $(HANDOFF)/ldpc_part_rcx_typical.spef
	cp constraints/pin_order.csv $(HANDOFF)/
	for corner in $(HANDOFF_CORNERS); do \
	    $(call layout,ldpc_top,$(HANDOFF),handoff,$${corner}); \
	    $(call handoff_references,ldpc_top,$(HANDOFF_TOP),$${corner}); \
	    $(call handoff_references,ldpc_part,$(PART),$${corner}); \
	    for mode in func shift; do \
	        $(call handoff_sdc,ldpc_top,$(HANDOFF),$${mode},$${corner}); \
	        $(call handoff_sdc,ldpc_part,$(HANDOFF),$${mode},$${corner}); \
	    done; \
	done
	python3 scripts/handoff_notes.py --folder $(HANDOFF) --top $(HANDOFF_TOP) --part $(PART) \
	    --rules $(PLATFORM)/rcx_patterns.rules --ram-lib $(PLATFORM)/lib/NLDM/fakeram7_64x28.lib
	$(MAKE) --no-print-directory handoff-check

# Both levels read back, then the port budgets of every SDC against the
# registers picked for its corner, the flat timing's and the sign-off's
HANDOFF_SIGNOFF_TOP  ?= build/signoff/ldpc_top_eco2
HANDOFF_SIGNOFF_PART ?= $(SIGNOFF_OUT)
handoff-check:
	@status=0; mkdir -p $(HANDOFF)/reports; \
	$(call handoff_check,$(HANDOFF)) || status=1; \
	python3 scripts/handoff_references.py --folder $(HANDOFF) --flat $(HANDOFF_TOP)/reports \
	    --signoff-top $(HANDOFF_SIGNOFF_TOP) --signoff-part $(HANDOFF_SIGNOFF_PART) \
	    > $(HANDOFF)/reports/handoff_references.rpt || status=1; \
	cat $(HANDOFF)/reports/handoff_references.rpt || status=1; \
	exit $$status

# Four bad folders, each of which the check must fail: one without the top's
# LEF, one whose constraints name a port that the top lacks, one whose top
# parasitics lack the clock net, and one with one port budget of the top
# moved to another register
HANDOFF_FAULTS = no_top_lef unknown_port unannotated moved_reference
handoff-faults:
	rm -rf $(HANDOFF_FAULT) && for fault in $(HANDOFF_FAULTS); do \
	    mkdir -p $(HANDOFF_FAULT)/$$fault/reports; \
	    for view in $(HANDOFF)/*.*; do ln -s $$(realpath $$view) $(HANDOFF_FAULT)/$$fault/; done; \
	    for view in $(HANDOFF)/reports/*.reference; do ln -s $$(realpath $$view) $(HANDOFF_FAULT)/$$fault/reports/; done; \
	done
	rm $(HANDOFF_FAULT)/no_top_lef/ldpc_top.lef $(HANDOFF_FAULT)/unknown_port/ldpc_top_func_slow.sdc \
	    $(HANDOFF_FAULT)/unannotated/ldpc_top_rcx_typical.spef $(HANDOFF_FAULT)/moved_reference/ldpc_top_func_slow.sdc
	awk '/^\*D_NET/ && !done { skip = 1 } skip && /^\*END/ { skip = 0; done = 1; next } !skip' \
	    $(HANDOFF)/ldpc_top_rcx_typical.spef > $(HANDOFF_FAULT)/unannotated/ldpc_top_rcx_typical.spef
	scripts/expect_failure unannotated '^FAIL  ldpc_top_rcx_typical\.spef: every driver with a load annotated' \
	    $(HANDOFF_FAULT)/unannotated.log \
	    $(MAKE) --no-print-directory handoff-check HANDOFF=$(HANDOFF_FAULT)/unannotated
	{ cat $(HANDOFF)/ldpc_top_func_slow.sdc; echo 'set_false_path -from [get_ports llr_ready]'; } \
	    > $(HANDOFF_FAULT)/unknown_port/ldpc_top_func_slow.sdc
	scripts/expect_failure no_top_lef '^FAIL  views present.*ldpc_top\.lef' $(HANDOFF_FAULT)/no_top_lef.log \
	    $(MAKE) --no-print-directory handoff-check HANDOFF=$(HANDOFF_FAULT)/no_top_lef
	scripts/expect_failure unknown_port "^FAIL  ldpc_top_func_slow\.sdc: .*'llr_ready' not found" \
	    $(HANDOFF_FAULT)/unknown_port.log \
	    $(MAKE) --no-print-directory handoff-check HANDOFF=$(HANDOFF_FAULT)/unknown_port
	other=$$(awk '$$1 == "clk" { print $$2 }' $(HANDOFF)/reports/ldpc_top_fast.reference); \
	awk -v other="$$other" '!done && /-clock \[get_clocks \{clk\}\].*-reference_pin/ { \
	    sub(/-reference_pin \[get_pins \{[^}]*\}\]/, "-reference_pin [get_pins {" other "}]"); done = 1 } 1' \
	    $(HANDOFF)/ldpc_top_func_slow.sdc > $(HANDOFF_FAULT)/moved_reference/ldpc_top_func_slow.sdc
	scripts/expect_failure moved_reference '^FAIL  ldpc_top_func_slow\.sdc: budgets on the registers of ldpc_top_slow' \
	    $(HANDOFF_FAULT)/moved_reference.log \
	    $(MAKE) --no-print-directory handoff-check HANDOFF=$(HANDOFF_FAULT)/moved_reference
