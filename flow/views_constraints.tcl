# the chip top's constraints at one corner, for a chip top that times the block with propagated clocks,
# so that the timing model's clock tree paths give the block's insertion; the clocks are defined at the
# pins, so every port delay counts from the clock at the pin. The block's budgets count from its mean
# clock arrival at the registers, as the sign-off times them, so that arrival is added to each input
# delay and taken from each output delay
# (run by views.mk with VIEWS_ODB, VIEWS_DIR, VIEWS_PERIOD and VIEWS_CORNER)
source flow/views_load.tcl

set clk_period $::env(VIEWS_PERIOD)
read_sdc constraints/func.sdc
read_spef $spef
set ideal $::env(VIEWS_DIR)/stap_top_$corner.ideal.sdc
write_sdc -no_timestamp $ideal

# mean arrivals on the built tree, with the drivers, loads and derates of the functional constraints
set clock_tree_built 1
foreach clock {clk cfg_clk} {
    set mean [mean_clock_arrival $clock]
    if {$mean <= 0.0} { error "no clock arrival measured for $clock at the $corner corner" }
    dict set arrival $clock $mean
}
puts [format "mean clock arrival at the %s corner: clk %.3f ns, cfg_clk %.3f ns" $corner {*}[dict values $arrival]]

set source [open $ideal]
set lines [split [string trimright [read $source] \n] \n]
close $source
file delete $ideal
set sdc [open $::env(VIEWS_DIR)/stap_top_$corner.sdc w]
puts $sdc [format "# %s corner, for the chip top with propagated clocks, so that the block's timing model gives its clock insertion: port delays count from the clock at the pin, the budgets plus the mean clock arrival at the registers (clk %.3f ns, cfg_clk %.3f ns)" \
    $corner {*}[dict values $arrival]]
set shifted 0
foreach line $lines {
    if {[regexp {^set_(input|output)_delay } $line]} {
        if {![regexp {^set_(input|output)_delay (-?[0-9.]+) -clock \[get_clocks \{(\w+)\}\] (.*)$} $line -> direction delay clock options] ||
            [string match *-reference_pin* $options] || ![dict exists $arrival $clock]} {
            error "port delay not understood: $line"
        }
        set shift [dict get $arrival $clock]
        if {$direction eq "output"} { set shift [expr {-$shift}] }
        set line [format "set_%s_delay %.4f -clock \[get_clocks {%s}\] %s" $direction [expr {$delay + $shift}] $clock $options]
        incr shifted
    }
    puts $sdc $line
}
close $sdc
if {!$shifted} { error "no port delay found in the functional constraints" }
puts "$shifted port delays written to stap_top_$corner.sdc"
