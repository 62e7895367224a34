set sdc_dir [file dirname [info script]]
set clk_period 1111
set port_share 0.4
source [file join $sdc_dir clocks.sdc]

# Test controls are left free, so the layout times the union of func, bist and
# scan paths at the core clock and repairs hold on the shift paths too.

source [file join $sdc_dir ports.sdc]
