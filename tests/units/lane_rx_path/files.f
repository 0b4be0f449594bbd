../../../rtl/common/rtm_pkg.sv
../../../rtl/lane/dec_8b10b.sv
../../../rtl/lane/lane_decode_8b10b.sv
../../../rtl/lane/lane_rx_capture.sv
../../../rtl/lane/lane_align_search.sv
../../../rtl/lane/lane_align_barrel.sv
../../../rtl/lane/lane_bit_aligner.sv
../../../rtl/lane/lane_descrambler.sv
../../../rtl/lane/lane_os_detect.sv
../../../rtl/lane/lane_rx_path.sv
tb_lane_rx_path.sv
