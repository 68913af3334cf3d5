# Bad input for flow-ci: clocks without port budgets, which leaves every output untimed
set sdc_mode flow
source constraints/clocks.sdc
