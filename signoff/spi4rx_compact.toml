include = ["signoff/spi4rx_compact.limits.toml", "signoff/spi4rx.common.toml"]
design = "designs/spi4rx_compact.json"

# The top on the compact outline, on the compact partitions.
[files]
synth = "build/compact/spi4rx/synth.v"
def = "build/compact/spi4rx/eco.def"
gds = "build/compact/spi4rx/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "spi4rx_port"
lef = "build/compact/spi4rx_port/views/spi4rx_port.lef"
gds = "build/compact/spi4rx_port/final.gds"
lib = { slow = "build/compact/spi4rx_port/views/spi4rx_port_slow.lib", typical = "build/compact/spi4rx_port/views/spi4rx_port_typ.lib", fast = "build/compact/spi4rx_port/views/spi4rx_port_fast.lib" }
report = "build/signoff/spi4rx_port_compact/report.json"

# CASES OF THE 1.3 TREE
# The system-bench cases that the bench patch of release 1.3 adds, compiled with the
# sign-off bench, for coverage and mutants. axi_reset stays out: it fails on its
# listed miss.
[[extra_bench]]
top = "spi4rx_tb"
files = ["build/mends/src/tb/spi4rx_tb_pkg.sv", "build/mends/src/tb/spi4rx_tb.sv"]
inc = ["build/mends/src"]
defines = ["SPI4RX_TB_CASES"]
plusargs = ["+test=single_bin_windows", "+test=first_frames", "+test=payload_set", "+test=deep_wraps",
    "+test=short_run_wrap", "+test=stale_rctl", "+test=far_move_repeat", "+test=flawed_training",
    "+test=train_realign", "+test=payload_marker", "+test=credit_overgrant", "+test=offline_realign"]

# DECKS
# The top's run uses the kit's main rules. The extra rules run on the whole top in
# spi4rx_compact_drc.toml, for their time.
[decks]
extra_rules = false
