# Simulator behind the own checks' simulations

SIMULATOR ?= poppy

# $(call simulate,FILE_LIST,TOP) compiles and runs in four states from a
# fixed seed; $error or a failed assertion ends it with a non-zero exit
simulate = $(SIMULATOR) sim --seed 1 -f $(1) --top $(2)
