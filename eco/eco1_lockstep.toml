# runs that ECO 1's lockstep with B0 leaves out, as TOP:+test=NAME. a run may stand under more than one reason

[[left_out]]
reason = "ZONE_LIMIT and STATUS.zone_late, which B0 does not have"
runs = [
  "dlmap_directed_tb:+test=eco1_registers",
  "dlmap_directed_tb:+test=eco1_zone_limit",
  "dlmap_directed_tb:+test=eco1_flag_sweep",
  "dlmap_directed_tb:+test=eco1_limit_sweep",
  "dlmap_directed_tb:+test=eco1_resets",
  "dlmap_directed_tb:+test=eco1_zone_abandon",
  "dlmap_directed_tb:+test=eco1_limit_reset",
  "dlmap_tb:+test=eco1_limits",
  "dlmap_tb:+test=eco1_resets",
]

# ECO 1 places the data tones of the first DL zone without the offset of 13*DL_PermBase, so the tone stream
# differs, and the crossbar's stalls with it
[[left_out]]
reason = "a zone with DL_PermBase not 0"
runs = [
  "dlmap_tb:+test=workload",
  "dlmap_tb:+test=contention",
  "dlmap_tb:+test=backpressure",
  "dlmap_tb:+test=regaccess",
  "dlmap_tb:+test=overflow",
  "dlmap_tb:+test=strobe_phase",
  "dlmap_tb:+test=ctxchange",
  "dlmap_tb:+test=drop",
  "dlmap_tb:+test=reset_core",
  "dlmap_tb:+test=reset_ifft",
  "dlmap_tb:+test=reset_reg",
  "dlmap_tb:+test=reset_all",
  "dlmap_tb:+test=a1_parity_odd",
  "dlmap_tb:+test=a1_parity_even",
  "dlmap_tb:+test=a1_flag",
  "dlmap_tb:+test=a1_flag_resets",
  "dlmap_tb:+test=eco1_limits",
  "dlmap_tb:+test=eco1_resets",
  "dlmap_tb:+test=eco1_renumbering",
  "dlmap_directed_tb:+test=context_write",
  "dlmap_directed_tb:+test=eco1_permbase",
  "dlmap_directed_tb:+test=eco1_frame_queue",
  "dlmap_directed_tb:+test=eco1_queue_depth",
]

# ECO 1 discards such a word where B0 can count it into the next frame. the words after the core resets are
# the testbench's access in the first cycle after the release
[[left_out]]
reason = "descriptor words that move with no frame open"
runs = [
  "dlmap_tb:+test=regaccess",
  "dlmap_tb:+test=reset_core",
  "dlmap_tb:+test=reset_all",
  "dlmap_tb:+test=a1_flag",
  "dlmap_tb:+test=a1_flag_resets",
  "dlmap_tb:+test=eco1_resets",
  "dlmap_directed_tb:+test=eco1_ignored_strobe",
  "dlmap_directed_tb:+test=eco1_stray_words",
  "dlmap_directed_tb:+test=eco1_early_word",
]

# B0 refuses a strobe while eight frames wait in its frame queue, whatever their words, so the refused frame's words
# can end a later frame. ECO 1 counts only the frames still open on the link
[[left_out]]
reason = "strobes that B0 refuses while eight frames are queued, fewer than eight of them open on the link"
runs = [
  "dlmap_directed_tb:+test=eco1_frame_queue",
  "dlmap_directed_tb:+test=eco1_queue_depth",
]
