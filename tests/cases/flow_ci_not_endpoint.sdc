# Bad input for flow-ci: an exception whose -to list also names pins that are no timing endpoints,
# the D inputs of four- and five-input gates, as the scan clock's hold false path did with */D
source constraints/flow.sdc
set_false_path -hold -from [get_clocks scan_clk] -to [get_pins -hierarchical {*/D */ENA}]
