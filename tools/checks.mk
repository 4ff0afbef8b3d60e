# ==========================================================================
# checks.mk : simulator commands of the project's own checks
# ==========================================================================

SIM_TOOL    = poppy
SIM_THREADS ?= 4
CELL_MODELS  = $(PLATFORM)/verilog/stdcell

# --------------------------------------------------------------------------
# Scan shift of a netlist
# --------------------------------------------------------------------------

# scripts/scan_sim.py fills in the file list and the bench's top. The
# netlist runs in zero delay with the kit's models, timing checks off.
SCAN_SIMULATOR = $(SIM_TOOL) sim -f {files} --top {top} -nospecify --threads $(SIM_THREADS)

# --------------------------------------------------------------------------
# Four-state RTL: $(call xprop_command,sources,plusargs[,without assertions])
# --------------------------------------------------------------------------

# The RTL instantiates the kit's clock gate, whose model needs the kit's
# primitives. A run that leaves a domain unreset drops the RTL's
# assertions, which expect every domain to have been reset.
XPROP_MODELS = -v $(CELL_MODELS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
               -v $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v

xprop_command = $(SIM_TOOL) sim $(1) $(XPROP_MODELS) --top xprop_tb --threads $(SIM_THREADS) \
                $(if $(3),--no-assert) $(2)

# --------------------------------------------------------------------------
# Slot windows: $(call window_build,sources,folder) and
# $(call window_run,folder,test)
# --------------------------------------------------------------------------

# The testbench runs in two states with the sign-off bench's options, and
# the build takes the simulator's Verilator interface for them.
WINDOW_OPTIONS = --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
                 -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique

window_build = mkdir -p $(2) && $(SIM_TOOL) verilate $(WINDOW_OPTIONS) --top-module ldpc_tb --Mdir $(2)/obj \
                   -o bench -j $(SIM_THREADS) $(1) > $(2)/build.log 2>&1 || { tail -n 20 $(2)/build.log; false; }

window_run = $(1)/obj/bench +verilator+seed+1 +test=$(2)

# --------------------------------------------------------------------------
# Testbench at a given core period: $(call bench_build,sources,folder) and
# $(call bench_run,folder,test,period)
# --------------------------------------------------------------------------

# The build is the slot windows' one, without their checkers.
bench_build = $(call window_build,$(1),$(2))

bench_run = $(1)/obj/bench +verilator+seed+1 +test=$(2) +period_ns=$(3)
