# Incremental placement and routing of the peak floor ECO, with laypnr's follow_edits

namespace eval eco_follow {
  # Opened before the edits, so that the session follows every change.
  proc open_session {} {
    return [follow_edits]
  }

  # New cells take legal places next to their nets, with fill giving way, and the nets that
  # gained or lost pins are routed globally.
  proc place {} {
    return [follow_edits]
  }

  # The same, then detailed routing of those nets and extraction.
  proc place_and_route {} {
    return [follow_edits -detailed \
      -route_args [list -verbose 1 -output_drc $::env(ECO_REPORT_DIR)/route_drc.rpt] \
      -extract_args [list -ext_model_file $::env(RCX_RULES)]]
  }
}
