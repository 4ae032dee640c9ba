[tasks]
rtl
broken

[options]
mode prove
multiclock on
broken: expect fail

[engines]
abc pdr

[script]
read_slang --top notice_alone hse_pkg.sv asap7_cells.sv hse_clock_gate.sv hse_tracker.sv notice_alone.sv
prep -top notice_alone
flatten
techmap
opt -fast
setundef -anyseq

[files]
rtl/hse_pkg.sv
rtl/hse_clock_gate.sv
rtl: rtl/hse_tracker.sv
broken: build/notice_alone/hse_tracker.sv
tb/asap7_cells.sv
tests/cases/notice_alone.sv
