# Retire qualifier of req_ready, on the spares of lane0 to lane7

# The inverse of phase[7], taken where the base already has it: the phase register's QN, an
# inverter and a buffer give phase_retire, and the INVx4 rebuffer12 gives its inverse (net12),
# which reaches every lane's req_ready logic today. The AND2 of each lane therefore needs no
# inverter of its own.
set retire_low net12
set phase_flop [expect_driver _00311_ SDFH* QN]
if {[$phase_flop getName] ne {phase\[7\]$_SDFF_PP0_}} {
  error "_00311_ is driven by [$phase_flop getName], not by phase\[7\]"
}
expect_input rebuffer10 A _00311_
expect_driver net10 INV* Y
expect_input rebuffer11 A net10
expect_driver net11 BUF* Y
expect_input rebuffer12 A net11
expect_driver $retire_low INV* Y

# Each lane: the req_ready register, its D net and driver, and a gate of its D logic on net12
# D nets of lanes 1 and 3 to 5 come from the route stage's hold buffers, so the AND goes
# after them and adds to the hold room.
set lanes {
  0 _12357_ _22786_ INV* _22784_ A2
  1 net1681 hold1820 BUF* _22788_ A1
  2 _12362_ _22791_ INV* _21865_ A1
  3 net1484 hold1623 BUF* _22793_ A1
  4 net1393 hold1532 BUF* _22797_ A1
  5 net1680 hold1819 BUF* _22801_ A3
  6 _12378_ _22807_ INV* _22805_ A1
  7 _12382_ _22811_ INV* _22809_ A2
}

# Check every net before any change
foreach {lane d_net driver driver_master retire_gate retire_pin} $lanes {
  set flop "g_lane\[$lane\].u_lane.u_ingress.req_ready\$_SDFF_PP0_"
  expect_master $flop SDFHx1_ASAP7_75t_R
  expect_input $flop D $d_net
  set have [expect_driver $d_net $driver_master Y]
  if {[$have getName] ne $driver} {
    error "lane $lane: $d_net is driven by [$have getName], not by $driver"
  }
  expect_input $retire_gate $retire_pin $retire_low
  expect_master spare_lane${lane}_09_AND2x2 AND2x2_ASAP7_75t_L
}

# Qualify each lane's D with the inverse of phase_retire
foreach {lane d_net driver driver_master retire_gate retire_pin} $lanes {
  set flop "g_lane\[$lane\].u_lane.u_ingress.req_ready\$_SDFF_PP0_"
  use_spare spare_lane${lane}_09_AND2x2 [list A $d_net B $retire_low Y eco_req_ready_next_$lane]
  rewire $flop D eco_req_ready_next_$lane
}
