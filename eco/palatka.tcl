# Counters that stop at all ones: the counter, then each early point of its
# increment (a driver pin) and the level that point has at an event. The
# points of frames_dropped and beats_dropped are new_frame and stray_beat.
# frames_aborted needs two: frame_dealt's QN, which reaches the counter's
# carry terms, and the AND4 of new_frame, frame_dealt and frame_open, which
# reaches its lowest bit.
set counters {
  {u_dealer.frames_dropped {_29166_/Y high}}
  {u_dealer.beats_dropped {_29171_/Y high}}
  {u_dealer.frames_aborted {u_dealer.frame_dealt$_DFF_P_/QN low} {_29476_/Y high}}
}

# A 16-input compare ahead of these ripple incrementers missed setup at SS,
# so bits 15 to 1 are registered in a spare flop a cycle ahead and only the
# flag and bit 0 meet the increment.
set saturation registered

# Each cluster has one NOR4, so the counters taken last get NOR4 gates from
# clusters 16 to 25 um away, whose smallest stacks left 0.52 ns edges on
# those wires at SS, over the 0.32 ns limit. A gate farther than this from
# its counter drives its wire through a BUFx4.
set buffer_reach 8.0
