# Simulator command lines for the project's own checks (scripts/checks.mk)

SIMULATOR ?= poppy

# $(call simulate_rtl,TOPS,SOURCES): one run in four states, compiled and started at once
simulate_rtl = $(SIMULATOR) sim $(addprefix --top ,$(1)) --threads 4 --seed 1 $(2)

# $(call simulate_gates,TOPS,INCLUDE_DIR,SOURCES,DEFINES): the same on netlists, with the cells' specify blocks off
simulate_gates = $(SIMULATOR) sim $(addprefix --top ,$(1)) --threads 4 --seed 1 -nospecify +incdir+$(2) \
  $(addprefix +define+,$(4)) $(3)

# $(call simulate_random_start,TOPS,MODULE,SOURCES,DEFINES): netlists with MODULE in two states from a random
# start, as sign-off simulates them for power
simulate_random_start = $(SIMULATOR) sim $(addprefix --top ,$(1)) --threads 4 --seed 1 -nospecify \
  --two-state=random:7 --two-state-module $(2) $(addprefix +define+,$(4)) $(3)
