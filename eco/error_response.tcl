# ERROR response to an unlisted address, on the spares of center_n1

# Nets of the base: the AHB-Lite input buffers, the top's reset and its AND with HREADY
# The AND (_07302_, HREADY and top_rst_n) feeds the address register's loads today, so
# the fix takes it there and spares one gate and a long HREADY branch.
set haddr_5 net6
set haddr_6 net7
set haddr_7 net8
set haddr_8 net9
set haddr_9 net10
set haddr_10 net1
set haddr_11 net2
set hsel net12
set htrans_1 net13
set ready_out_of_reset _07302_
set top_reset net3138

# The scan link from address_q[3] to address_q[2] of the same leaf clock, and their scan enable
set chain_link _00793_
set chain_next {u_ahb_regs.address_q\[2\]$_SDFFE_PP0P_}
set scan_enable net2965

# Check that each net is the one named above, by its driver and inputs, before any change
foreach {buffer port net} {input6 {HADDR[5]} net6 input7 {HADDR[6]} net7 input8 {HADDR[7]} net8
                           input9 {HADDR[8]} net9 input10 {HADDR[9]} net10 input1 {HADDR[10]} net1
                           input2 {HADDR[11]} net2 input12 HSEL net12 input13 {HTRANS[1]} net13} {
  expect_input $buffer A $port
  expect_driver $net BUF* Y
}
set ready_and [expect_driver $ready_out_of_reset AND2* Y]
expect_input [$ready_and getName] B net11
expect_input input11 A HREADY
expect_driver $top_reset BUF* Y
set chain_before [expect_driver $chain_link SDFH* QN]
if {[$chain_before getName] ne {u_ahb_regs.address_q\[3\]$_SDFFE_PP0P_}} {
  error "$chain_link is driven by [$chain_before getName], not by address_q\[3\]"
}
expect_input $chain_next SI $chain_link
expect_input $chain_next SE $scan_enable
set leaf [[[find_iterm [find_inst $chain_next] CLK] getNet] getName]
expect_input spare_center_n1_22_SDFHx1 CLK $leaf
expect_input spare_center_n1_23_SDFHx1 CLK $leaf
expect_master spare_center_n1_23_SDFHx1 SDFHx1_ASAP7_75t_L
expect_master spare_center_n1_22_SDFHx1 SDFHx1_ASAP7_75t_R
expect_driver HREADYOUT BUF* Y
expect_driver HRESP BUF* Y
expect_input _11434_ A _07568_
expect_input _11435_ A net8031

# Decode HADDR[11:5], the deepest path, in LVT where the island has it
use_spare spare_center_n1_18_NOR2x2 [list A $haddr_5 B $haddr_6 Y eco_haddr_6_5_low]
use_spare spare_center_n1_05_NOR2x1 [list A $haddr_7 B $haddr_8 Y eco_haddr_8_7_low]
use_spare spare_center_n1_06_NOR2x1 [list A $haddr_9 B $haddr_10 Y eco_haddr_10_9_low]
use_spare spare_center_n1_15_INVx4 [list A $haddr_11 Y eco_haddr_11_low]
use_spare spare_center_n1_17_NAND2x2 [list A eco_haddr_6_5_low B eco_haddr_8_7_low Y eco_haddr_8_5_any]
use_spare spare_center_n1_04_NAND2x1 [list A eco_haddr_10_9_low B eco_haddr_11_low Y eco_haddr_11_9_any]
use_spare spare_center_n1_20_OR2x2 [list A eco_haddr_8_5_any B eco_haddr_11_9_any Y eco_unlisted]

# Qualify with the transfer, HREADY and the reset; the AO21's B stays on its tie cell
use_spare spare_center_n1_07_AND2x2 [list A $hsel B $htrans_1 Y eco_transfer]
use_spare spare_center_n1_21_AO21x2 [list A1 eco_transfer A2 $ready_out_of_reset Y eco_qualified]
use_spare spare_center_n1_19_AND2x2 [list A eco_unlisted B eco_qualified Y eco_response_first_early]

# Delay the D input by a buffer and an inverter pair. The input paths reach D with about
# 1 ps of hold at FF without them, since the base's hold buffers lie on the old paths
# only, and setup has about 300 ps at SS.
use_spare spare_center_n1_02_BUFx2 [list A eco_response_first_early Y eco_response_first_delayed]
use_spare spare_center_n1_00_INVx2 [list A eco_response_first_delayed Y eco_response_first_next_low]
use_spare spare_center_n1_01_INVx2 [list A eco_response_first_next_low Y eco_response_first_next]

# Register both cycles of the response
use_spare spare_center_n1_23_SDFHx1 [list D eco_response_first_next QN eco_response_first_low SI $chain_link SE $scan_enable]
use_spare spare_center_n1_11_AOI21x1 [list A1 eco_response_first_low A2 eco_response_first_low B $top_reset Y eco_response_second_next]
use_spare spare_center_n1_22_SDFHx1 [list D eco_response_second_next QN eco_response_second_low SI eco_response_first_low \
  SE $scan_enable]

# Drive the response ports through their buffers, which tie cells drive today
# The HREADYOUT buffer lies 42 um south of the island, so the run takes a buffer at its head.
# The HRESP buffer lies 6 um from the island, and the NAND2 drives it alone.
use_spare spare_center_n1_16_BUFx4 [list A eco_response_first_low Y eco_ready_out]
use_spare spare_center_n1_03_NAND2x1 [list A eco_response_first_low B eco_response_second_low Y eco_response]
rewire _11434_ A eco_ready_out
rewire _11435_ A eco_response

# Stitch both flip-flops into the top chain between address_q[3] and address_q[2]
rewire $chain_next SI eco_response_second_low
