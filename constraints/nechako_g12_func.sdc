# Nechako-VTC, functional mode of the 1.2 GHz grade

set core_period 833
# Crossings and asynchronous inputs: one core period
set crossing_delay 833
set apb_period 10000
set scan_enable 0

# Shares of the clock period taken outside the block, by interface
# As at 1.1 GHz, the vertex and slot streams are closed at rev B's shares, because the rev B ECO
# may add no pipeline stage. The layout is built with these constraints and serves both grades.
set budget_vertex 0.50
set budget_slot 0.55
set budget_descriptor 0.45
set budget_axi 0.50
set budget_apb 0.40
set budget_scan 0.40

source [file join [file dirname [info script]] nechako_common.sdc]
