# Second post-route repair round
# repair_timing crashed in this round while it took a buffer out (run 37: signal 11 in Resizer::stitchTrees under
# UnbufferMove, on the first round's extraction), so this round repairs setup and hold without buffer removal.
rename repair_timing repair_timing_every_move
proc repair_timing {args} {
  repair_timing_every_move -skip_buffer_removal {*}$args
}

source flow/eco.tcl
