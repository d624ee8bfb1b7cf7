tb/models/fakeram_256x128.sv
rtl/common/sram_256x128.sv
rtl/link/link_retry_buffer.sv
tests/retry_buffer/retry_buffer_tb.sv
