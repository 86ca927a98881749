export DESIGN_NAME = clocks_deep_tree
export PLATFORM = asap7

CASE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export VERILOG_FILES = $(CASE_DIR)/clocks_deep_tree.v
export SDC_FILE = $(CASE_DIR)/clocks_deep_tree.sdc
export CAL_SDC_FILE = $(SDC_FILE)
export CHECK_ODB = $(RESULTS_DIR)/clocks_deep_tree.odb
