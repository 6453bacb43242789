# Nechako-VTC, scan shift mode

set core_period 10000
set apb_period 10000
# scan_en switches between shift and capture cycles
set scan_enable switching
# Crossings and asynchronous inputs: one core period of the faster grade, which serves both
set crossing_delay 833

# Every port leaves 40% of the shift period outside the block
set budget_vertex 0.40
set budget_slot 0.40
set budget_descriptor 0.40
set budget_axi 0.40
set budget_apb 0.40
set budget_scan 0.40

source [file join [file dirname [info script]] nechako_common.sdc]
