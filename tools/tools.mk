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
             && python3 tools/synth_stats.py $(4)/synth.log > $(4)/synth.stats \
             || { tail -20 $(4)/synth.log; false; }

# Flops take LVT alone, so only DFFHQNx*_ASAP7_75t_L is left to map them
SYNTH_FLOP_DONT_USE = DFFHQNx*_ASAP7_75t_R DFFHQNx*_ASAP7_75t_SL

# --------------------------------------------------------------------------
# Layout: $(call layout,level,folder,stage[,corner])
# --------------------------------------------------------------------------

layout = mkdir -p $(2)/logs && \
         LEVEL=$(1) BUILD=$(2) CORNER=$(if $(4),$(4),slow) DONT_USE='$(DONT_USE)' \
         $(LAYOUT_TOOL) -threads $(THREADS) -no_init -no_splash -exit \
             -log $(2)/logs/$(3)$(if $(4),_$(4)).log flow/$(3).tcl > /dev/null \
         || { tail -30 $(2)/logs/$(3)$(if $(4),_$(4)).log; false; }
