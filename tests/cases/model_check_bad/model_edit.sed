# Two faults in the top's models: the setup of s_axis_tvalid (data rising)
# becomes 60 ps, and m_axis_tready loses its max_transition
/pin("s_axis_tvalid") {/,/^    }/{
  /timing_type : setup_rising;/,/values/s/values("[^"]*")/values("60.00000")/
}
/pin("m_axis_tready") {/,/^    }/{
  /max_transition/d
}
