# Layout tool set-up

# Flow scripts and platform
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
export PLATFORM = asap7

# Place and route runs through laypnr, which takes OpenROAD's commands
export OPENROAD_EXE ?= /usr/local/bin/laypnr
export YOSYS_EXE ?= $(shell command -v yosys)

# Pictures and abstracts that laypnr cannot draw are made in OpenROAD
export PICTURE_EXE ?= $(shell command -v openroad)

# Keep the thread count pinned for every run
NUM_CORES ?= 8
export NUM_CORES

# Abc hangs with a long TMPDIR
export TMPDIR = /tmp

# Stock flow entry
ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile
