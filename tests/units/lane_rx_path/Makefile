# Receive path unit testbench

BUILD ?= ../../../build/units/lane_rx_path
SEED ?= 1

.PHONY: run

# build and run in Verilator
run:
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module tb_lane_rx_path -Mdir $(BUILD) -f files.f -o tb_lane_rx_path
	$(BUILD)/tb_lane_rx_path +seed=$(SEED)
