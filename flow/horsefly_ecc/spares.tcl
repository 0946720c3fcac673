# Spare cells of the top (sourced by flow/horsefly_ecc/place.tcl after timing-driven global placement)
#
# Generic islands for later metal-only changes of the top: by each channel's controller and error
# counter, by each channel's DRAM write queue, and by the register port. Their flops take a gated leaf
# of the anchors' clock where the anchors have one.
source flow/spares.tcl

for {set channel 0} {$channel < 4} {incr channel} {
  spare_island channel$channel [spare_anchor_flops [list u_channel_$channel.u_error_counter.*]] \
    $spare_generic_content $spare_generic_flops
  spare_island queue$channel [spare_anchor_flops [list u_channel_$channel.u_dram_queue.*]] \
    $spare_generic_content $spare_generic_flops
}
spare_island register [spare_anchor_flops {u_reg_port.*} {*_sync.*}] $spare_generic_content $spare_generic_flops

spare_report
