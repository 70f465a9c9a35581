rtl/spi4rx_pkg.sv
rtl/lane_capture.sv
rtl/phase_track.sv
rtl/vote_decide.sv
rtl/edge_vote.sv
rtl/lane_deskew.sv
rtl/lane_align.sv
rtl/lane_front.sv
tests/unit/lane_front_tb.sv
