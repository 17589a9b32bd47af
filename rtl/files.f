rtl/ancd_reset_sync.sv
rtl/ancd_clock_gate.sv
rtl/ancd_sram_2p_256x32.sv
rtl/ancd_sram_1p_256x64.sv
rtl/ancd_sram_1p_64x64.sv
rtl/ancd_reciprocal.sv
rtl/ancd_log.sv
rtl/ancd_lane.sv
rtl/ancd_identifier.sv
rtl/ancd_band_stats.sv
rtl/ancd_evaluator.sv
rtl/ancd_scheduler.sv
rtl/ancd_bus_if.sv
rtl/ancd_config.sv
rtl/ancd.sv
