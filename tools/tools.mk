# ==========================================================================
# tools.mk : tool commands of the flow
# ==========================================================================

# The Makefile names stages only. Each command below runs from the
# repository's root and writes its log beside its outputs.

THREADS ?= 8

SYNTH_TOOL  = gatesyn
LAYOUT_TOOL = laypnr

# --------------------------------------------------------------------------
# Libraries for synthesis, slow corner, macros last
# --------------------------------------------------------------------------

NLDM = $(PLATFORM)/lib/NLDM
SYNTH_LIBS = $(foreach vt,LVT RVT SLVT, \
               $(NLDM)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
               $(NLDM)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
               $(NLDM)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
               $(NLDM)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
               $(NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
             $(NLDM)/fakeram7_64x28.lib

# --------------------------------------------------------------------------
# Synthesis: $(call synthesize,top,sources,sdc,folder,boxes,box libraries)
# --------------------------------------------------------------------------

synthesize = SYNTH_TOP="$(1)" SYNTH_SOURCES="$(2)" SYNTH_SDC="$(3)" SYNTH_OUT="$(4)" \
             SYNTH_BLACKBOX="$(5)" SYNTH_BOX_LIBS="$(6)" \
             SYNTH_LIBS="$(SYNTH_LIBS) $(6)" SYNTH_DONT_USE="$(DONT_USE) $(SYNTH_FLOP_DONT_USE)" \
             SYNTH_THREADS=$(THREADS) \
             $(SYNTH_TOOL) tools/synth.tcl > $(4)/synth.log 2>&1 \
             && python3 tools/synth_stats.py --slvt-max $(SLVT_MAX) $(4)/synth.log > $(4)/synth.stats \
             || { tail -20 $(4)/synth.log; false; }

# The same with every module kept, for the area of each unit only
synthesize_units = mkdir -p $(4) && SYNTH_UNITS=1 $(call synthesize,$(1),$(2),$(3),$(4),$(5),$(6)) \
                   && python3 tools/synth_stats.py --units $(4)/synth.log $(4)/synth.v > $(4)/units.stats && rm $(4)/synth.stats

# At most this share of the standard cells may be SLVT, for leakage
SLVT_MAX ?= 32

# Flops take LVT alone, so only DFFHQNx*_ASAP7_75t_L is left to map them
SYNTH_FLOP_DONT_USE = DFFHQNx*_ASAP7_75t_R DFFHQNx*_ASAP7_75t_SL

# --------------------------------------------------------------------------
# Layout: $(call layout,level,folder,stage[,corner])
# --------------------------------------------------------------------------

layout = mkdir -p $(2)/logs && \
         LEVEL=$(1) BUILD=$(2) CORNER=$(if $(4),$(4),slow) DONT_USE='$(DONT_USE)' SDC_FUNC='$(SDC_FUNC)' \
         $(LAYOUT_TOOL) -threads $(THREADS) -no_init -no_splash -exit \
             -log $(2)/logs/$(3)$(if $(4),_$(4)).log flow/$(3).tcl > /dev/null \
         || { tail -30 $(2)/logs/$(3)$(if $(4),_$(4)).log; false; }

# --------------------------------------------------------------------------
# Flat timing: $(call flat_timing,mode,tag,corner[,top netlist])
# --------------------------------------------------------------------------

flat_timing = mkdir -p $(TOP)/logs && \
    LEVEL=ldpc_top BUILD=$(TOP) FLAT_MODE=$(1) CORNER=$(3) FLAT_NETLIST=$(4) \
    $(LAYOUT_TOOL) -threads $(THREADS) -no_init -no_splash -exit \
        -log $(TOP)/logs/flat_timing_$(2)_$(3).log scripts/flat_timing.tcl > /dev/null \
    || { tail -30 $(TOP)/logs/flat_timing_$(2)_$(3).log; false; }

# Slack of the top's own registers, hierarchical or flat, one corner:
# $(call views_vs_flat,kind,mode,corner,views folder,out)
views_vs_flat = mkdir -p $(dir $(5)) && \
    LEVEL=ldpc_top BUILD=$(TOP) COMPARE_KIND=$(1) COMPARE_MODE=$(2) CORNER=$(3) PART_VIEWS=$(4) \
    TOP_SPEF=$(TOP)/6_final.rc.spef PART_SPEF=$(PART)/6_final.rc.spef COMPARE_OUT=$(5) \
    $(LAYOUT_TOOL) -threads $(THREADS) -no_init -no_splash -exit \
        -log $(5:.tsv=.log) scripts/views_vs_flat.tcl > /dev/null \
    || { tail -30 $(5:.tsv=.log); false; }

# --------------------------------------------------------------------------
# A routed level timed under a grade's constraints, with the failing
# endpoints by class: $(call measure_level,level,build,out,grade)
# --------------------------------------------------------------------------

measure_level = mkdir -p $(3) && LEVEL=$(1) BUILD=$(2) OUT=$(3) GRADE=$(4) \
    $(LAYOUT_TOOL) -threads $(THREADS) -no_init -no_splash -exit -log $(3)/$(1).log scripts/measure_level.tcl > /dev/null \
    || { tail -30 $(3)/$(1).log; false; }

# --------------------------------------------------------------------------
# Hand-off: $(call handoff_sdc,level,folder,mode,corner) and
# $(call handoff_check,folder)
# --------------------------------------------------------------------------

handoff_sdc = mkdir -p $(2)/logs && \
    LEVEL=$(1) BUILD=$(2) MODE=$(3) CORNER=$(4) \
    $(LAYOUT_TOOL) -threads $(THREADS) -no_init -no_splash -exit \
        -log $(2)/logs/$(1)_$(3)_$(4).log flow/handoff_sdc.tcl > /dev/null \
    || { tail -30 $(2)/logs/$(1)_$(3)_$(4).log; false; }

# One session a level; the verdicts are shown whether they pass or not
handoff_check = mkdir -p $(1)/logs && status=0 && \
    for level in ldpc_top ldpc_part; do \
        LEVEL=$$level BUILD=$(1) $(LAYOUT_TOOL) -threads $(THREADS) -no_init -no_splash -exit \
            -log $(1)/logs/handoff_check_$$level.log scripts/handoff_check.tcl > /dev/null || status=1; \
        grep -E '^(PASS|FAIL|handoff_check:)' $(1)/logs/handoff_check_$$level.log \
            || { tail -5 $(1)/logs/handoff_check_$$level.log; status=1; }; \
    done && [ $$status = 0 ]

# --------------------------------------------------------------------------
# Equivalence: $(call equivalence,top,sources,folder,job folder[,fault])
# --------------------------------------------------------------------------

# eqcheck refuses paths through links and inputs in its working folder, so
# it runs in the real build folder with its inputs one folder below. With
# a fault named, one gate of the netlist is changed first, and the check
# must then fail.
EQ_WALL_S ?= 900

# The equivalence tool's log, and the words with which it reports a
# difference, which the fault check of CI looks for
EQ_LOG       = eqcheck.log
EQ_FAIL_TEXT = NOT-EQUIVALENT

equivalence = rm -rf $(3)/$(4) && mkdir -p $(3)/$(4) && \
    $(SYNTH_TOOL) ref --top $(1) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) --threads $(THREADS) \
        -o $(3)/$(4)/ref.v --findings $(3)/$(4)/ref.findings $(2) > $(3)/$(4)/ref.log 2>&1 && \
    $(if $(5),python3 tools/netlist_fault.py $(5) < $(3)/synth.v,cat $(3)/synth.v) > $(3)/$(4)/net.v && \
    cp -r $(3)/stages $(3)/$(4)/stages && \
    python3 tools/eq_job.py $(1) $(3) $(4) $(EQ_WALL_S) $(THREADS) $(SYNTH_LIBS) \
        > $(3)/$(4)/job.yaml 2> $(3)/$(4)/job.log && \
    ( cd $$(realpath $(3)) && eqcheck --config $(4)/job.yaml > $(4)/eqcheck.log 2>&1 ) \
    || { for log in $(3)/$(4)/*.log; do tail -n 30 $$log; done; false; }

# --------------------------------------------------------------------------
# Floorplan check: $(call floorplan_check,design,settings)
# --------------------------------------------------------------------------

floorplan_check = FLOORPLAN_DESIGN=$(1) FLOORPLAN_SETTINGS=$(2) \
    $(LAYOUT_TOOL) -threads $(THREADS) -no_init -no_splash -exit scripts/check_floorplan.tcl
