`verilator_config

// Bench processes keep their own counts with blocking assignments inside
// clocked blocks and wait for delays computed at run time
lint_off -rule BLKSEQ -file "*tb/async_fifo/async_fifo_*"
lint_off -rule ZERODLY -file "*tb/async_fifo/async_fifo_*"
