source [file dirname [info script]]/macros.tcl

lassign [core_box] core_left core_bottom core_right core_top

# west column, mirrored so that the pins face east into the lane; stacked macros keep a gap, since a
# pin 0.048 um from the edge of one can't be reached beside the other
set macro_gap 0.96
# the return stack sits in the south-west corner and the vector table on top of it, clear of the
# window banks' rows, so that its configuration writes from the east edge cross no macro
set vectors [macros_of fakeram7_128x64]
set stack [macros_of fakeram_256x64]
lassign [macro_size $stack] column_width stack_height
lassign [place_on_tracks $stack $core_left $core_bottom MY] column_left stack_bottom
place_on_tracks $vectors $column_left [expr {$stack_bottom + $stack_height + $macro_gap}] MY

# south row: the two window banks, both mirrored so that their pins face east towards the window
# logic and the record pins; bank 0 keeps a channel in front of its pins, clear of bank 1's back
set channel 20.0
set bank_channel 16.4
lassign [macros_of fakeregfile_128x64] bank0 bank1
lassign [macro_size $bank0] bank_width
lassign [place_on_tracks $bank0 [expr {$column_left + $column_width + $channel}] $core_bottom MY] bank0_left bank_bottom
place_on_tracks $bank1 [expr {$bank0_left + $bank_width + $bank_channel}] $bank_bottom MY

# soft blockage between the banks
# Over a macro only M6 runs east to west. Cells placed between the banks drive logic east of bank 1,
# and their wires with bank 0's overflowed M6 over bank 1, so placement is kept out of the channel and
# bank 0's wires leave it round the banks' north ends. The blockage is soft because the channel's row
# ends hold end caps, which detailed placement refuses under a hard one.
set bank0_box [[[ord::get_db_block] findInst $bank0] getBBox]
set bank1_box [[[ord::get_db_block] findInst $bank1] getBBox]
set channel_blockage [odb::dbBlockage_create [ord::get_db_block] [$bank0_box xMax] [$bank0_box yMin] \
  [$bank1_box xMin] [$bank1_box yMax]]
$channel_blockage setSoft
