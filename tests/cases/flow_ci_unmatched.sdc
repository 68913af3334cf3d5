# Bad input for flow-ci: a constraint that names a register the design does not have
source constraints/flow.sdc
set_false_path -hold -to [get_pins -hierarchical no_such_register*/D]
