[options]
mode prove
depth 4
timeout 600

[engines]
smtbmc z3

[script]
# read_verilog parses the bind of the checker and drops it without a
# warning, so slang reads both files and the model must hold both assertions.
read_slang risk_check.v store_check.sv --top risk_check
prep -top risk_check
chformal -lower
select -assert-count 2 t:$assert

[files]
# Paths are taken from the top of the repository. STORE_RTL names the
# patched copy of the RTL to read.
eco/formal/store_check.sv
risk_check.v ${STORE_RTL}/risk_check.v
