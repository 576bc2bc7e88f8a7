# laypnr's own checks of a spliced DEF

proc count_wiring_faults {} {
  return [check_wiring -verbose]
}

proc count_route_violations {report} {
  detailed_route -check_only -output_drc $report -verbose 0
  return [count_report_violations $report]
}
