# routed timing at each corner, the figures an ECO starts from
foreach corner {slow fast} {
  report_worst_slack -max -corner $corner
  report_worst_slack -min -corner $corner
}
