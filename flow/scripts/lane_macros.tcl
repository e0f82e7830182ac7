source [file dirname [info script]]/macros.tcl

lassign [core_box] core_left core_bottom core_right core_top
set site 0.054

# west column, mirrored so that the pins face east into the lane
# the vector table sits in the south-west corner with the return stack on top of it
set vectors [macros_of fakeram7_128x64]
set stack [macros_of fakeram_256x64]
lassign [macro_size $vectors] column_width vectors_height
place_fixed $vectors $core_left $core_bottom MY
place_fixed $stack $core_left [expr {$core_bottom + $vectors_height}] MY

# south row: the two window banks back to back, bank 0 facing the column, bank 1 facing the ports
# the channel between the column's pins and bank 0's is for the stack and window write logic
set channel 20.0
lassign [macros_of fakeregfile_128x64] bank0 bank1
lassign [macro_size $bank0] bank_width
set bank0_left [snap_up [expr {$core_left + $column_width + $channel}] $core_left $site]
set bank1_left [snap_up [expr {$bank0_left + $bank_width}] $core_left $site]
place_fixed $bank0 $bank0_left $core_bottom R0
place_fixed $bank1 $bank1_left $core_bottom MY
