[options]
mode prove
depth 6
timeout 600

[engines]
smtbmc z3

[script]
read_verilog -formal -sv refill_check.sv
read_verilog risk_check.v
prep -top refill_check

[files]
# Paths are taken from the top of the repository. REFILL_RTL names the
# patched copy of the RTL to read.
eco/formal/refill_check.sv
risk_check.v ${REFILL_RTL}/risk_check.v
