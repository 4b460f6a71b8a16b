# Counters that stop at all ones: the counter, then each early point of its
# increment (a driver pin) and the level that point has at an event
set counters {
  {u_regs.frames_bad {u_packer.frame_bad$_DFFE_PP_/QN low}}
}
