# Place and route tool

# laypnr runs every stage of the flow in OpenROAD's place
PNR_EXE ?= $(shell command -v laypnr)
PNR_THREADS ?= 4

# Settings handed to the flow's make
PNR_MAKE_ARGS = \
	OPENROAD_EXE=$(PNR_EXE) \
	NUM_CORES=$(PNR_THREADS)
