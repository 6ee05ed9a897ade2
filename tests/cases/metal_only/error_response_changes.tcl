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

# Register both cycles of the response; SE and SI stay on the tie cells
use_spare spare_center_n1_23_SDFHx1 [list D eco_response_first_next QN eco_response_first_low]
use_spare spare_center_n1_11_AOI21x1 [list A1 eco_response_first_low A2 eco_response_first_low B $top_reset Y eco_response_second_next]
use_spare spare_center_n1_22_SDFHx1 [list D eco_response_second_next QN eco_response_second_low]

# Drive the response ports through their buffers, which tie cells drive today
# The HREADYOUT buffer lies 42 um south of the island, so the run takes a buffer at its head.
use_spare spare_center_n1_16_BUFx4 [list A eco_response_first_low Y eco_ready_out]
use_spare spare_center_n1_03_NAND2x1 [list A eco_response_first_low B eco_response_second_low Y eco_response]
rewire _11434_ A eco_ready_out
rewire _11435_ A eco_response
