`verilator_config

// Trace the bound port dump alone
tracing_off -scope "haiphong_mpt_tb"
tracing_on -scope "haiphong_mpt_tb.dut.port_dump"
