# Simulator command of the own checks in checks/checks.mk

OWN_THREADS ?= 4

# $(call netlist_sim,FILE_LIST,TOP,LOG) runs a gate-level bench in four states from an unknown
# start. The cells' specify blocks stay off, so the netlist runs with zero delay. Includes are
# taken from the file list's folder, and OWN_SIM_DEFINES names the top and its thread width.
netlist_sim = $(SIMULATOR) sim -nospecify --threads $(OWN_THREADS) --seed 1 +incdir+$(dir $(1)) $(addprefix +define+,$(OWN_SIM_DEFINES)) \
  -f $(1) --top $(2) > $(3) 2>&1

# One testbench run on RTL, four states, with a fixed seed; the file list, top and plusargs follow.
rtl_sim = $(SIMULATOR) sim --threads $(OWN_THREADS) --seed 1 --timescale 1ns/1ps
