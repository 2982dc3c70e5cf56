`verilator_config
tracing_off -file "*rtl/*"
tracing_off -file "*tb/*"
tracing_off -file "*/sg13g2_sram/verilog/*"
