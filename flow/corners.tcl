# Slow and fast corners

# Read the slow and fast views into one session, so that repair sees setup at SS and hold at FF together.
proc read_corner_libs {} {
  global platform vt_names lib_dates corner_names macro_libs
  define_corners slow fast

  # The fast views lack a few arcs of the slow ones, and the reader reports each of them.
  suppress_message STA 1111
  foreach corner {slow fast} {
    set process [dict get $corner_names $corner]
    foreach vt $vt_names {
      set vt_tag [dict get {L LVT R RVT SL SLVT} $vt]
      dict for {group date} $lib_dates {
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt_tag}_${process}_nldm_${date}.lib.gz
      }
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt_tag}_${process}_nldm_220123.lib
    }
    foreach lib [dict get $macro_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

# setup and hold at both corners
proc report_corner_timing {title} {
  puts "timing: $title"
  foreach corner {slow fast} {
    set figures {}
    foreach side {max min} {
      lappend figures [sta::time_sta_ui [sta::worst_slack_scene $corner $side]]
      lappend figures [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner $side]]
    }
    puts [format "timing: %s setup wns %.1f ps tns %.1f ps, hold wns %.1f ps tns %.1f ps" $corner {*}$figures]
  }
}
