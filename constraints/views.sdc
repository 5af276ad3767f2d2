# the functional constraints without their driving cells, because write_timing_model counts the clock
# port's driving cell into every arc of the model; set_driving_cell is stubbed while func.sdc is read
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
source constraints/func.sdc
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
