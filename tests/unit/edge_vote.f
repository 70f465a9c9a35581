rtl/vote_decide.sv
rtl/edge_vote.sv
tests/unit/edge_vote_tb.sv
