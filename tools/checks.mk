# SIMULATOR FOR THE OWN SIGN-OFF CHECKS
# Four-state, with the cell models' specify blocks off, so a netlist runs with zero cell delays.
POPPY ?= poppy
CHECK_SIM = $(POPPY) sim --timescale 1ns/1ps -nospecify --threads 4
