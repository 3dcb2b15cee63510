[tasks]
prove
stale

[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
prove: read_slang register_busy.sv sync_2ff.sv register_file.sv --top register_busy
stale: read_slang register_busy.sv sync_2ff.sv register_file_stale.sv --top register_busy
read_verilog -formal -overwrite clock_source.v
prep -flatten -top register_busy

[files]
tests/formal/register_busy.sv
tests/formal/clock_source.v
rtl/common/sync_2ff.sv
prove: rtl/top/register_file.sv
stale: build/formal/register_file_stale.sv
