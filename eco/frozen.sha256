# written by make eco-freeze: sums of the frozen RTL and benches
34a116b9f360d0ae941221e2c634332b05debc10454096b5679cc5904bced215  rtl/spi4rx_pkg.sv
814040d2952b56a758081d29fb122c47ce98ed55a9a8c3ae741e904745353afe  rtl/axi_front.sv
d2c0643a4d23ace5ce2fb9d5dfadd04cedbeec6f3e9aa06043eb3ac85879d66c  rtl/burst_pack.sv
e851ae98c21741ca56edc7430882776c8d8bb19484e9211429ab6ab706d8adfe  rtl/clock_gate.sv
8ab90585090a6b2a6b7e2cf9a013adbb3e40485a9ac96bd5196382f398491110  rtl/edge_vote.sv
4a66f641b60cb169c7d8afd7a4550493c7f7510e3fa8e5d8f36c21fd3eebde38  rtl/lane_align.sv
e2b7eecff6a3810aabcb066210f040b8aae337150ef1bd67315e8a96742c422f  rtl/lane_capture.sv
e841345b1d2de89bea44112df31ce10daff78f95e3281400f54a3df9348b8ece  rtl/lane_deskew.sv
335c7dec4534f43b28f5fa85e6c2f88c48ac2806bdb65dd263b8969126131740  rtl/lane_front.sv
c18def69ebea90a9fc90ae4eb5ea6a5b074572bd6944d7c40bfcb14f2021c126  rtl/phase_track.sv
a7a052a37ccd1545f930b3516f88ffb3a9f9c7513e7773988e6a5f27fbf65f1a  rtl/port_buffer.sv
e052a99438e0d57414dffa6180954945e31472f0450d77e9c7f0bd3c2b39b747  rtl/port_link.sv
2b414b18c7a7b060e61f0ade21803d40108388474eab7bad5f50d8822824ad68  rtl/port_read.sv
54754f893bd1aae187313ccadf8829abbb690ca3af81aba445e801c17c5a7957  rtl/port_regs.sv
0c71fe805b9354aa22a9e57ac48dac4945654fed0c6a54098a8148240dff6703  rtl/read_sched.sv
f11aec4d26839b3527e4cc47cd55d72e647007642692d21e6463a1ee88689d3e  rtl/reset_sync.sv
e27228d5992f42936b6bb6990285624c8a80dd432973880c9371dbb6c9229dbc  rtl/seg_merge.sv
4d38f110b59aca62a48e2c7be9f3f3898d196a7ae40bc1a8a7be6cefe75d68c3  rtl/spi4rx.sv
82e3cf418859fd8f0503442a2d4d36cf7942f1d37c116407a2f73ce333aa821e  rtl/spi4rx_port.sv
19d96ad4fbaee326e2f19b349ec2fd5fdbc8b1fa5440f11e5b225b2be8425368  rtl/sram_pair_store.sv
233d2a30a9dc8ff6a6a27ba11856bc3a315d9d76976b55f502e92993ec46f84c  rtl/status_gen.sv
993e5d742cdf1ebef30a56293549d2446a5c8c8c3f92606e6bdb6aac2051c916  rtl/sync_bit.sv
92a2d83b9d162b86ba34295f63515c640f06a8beadeb8d9d8d0dc4e2f81a5283  rtl/sync_bus.sv
53c360cb1df23566c383b3ea72b5c81f10b18761715e6391cca33b679deca6c1  rtl/tag_store.sv
4689eb43d582faf50809435efd436fe440e6503f5aea27a7721193456b627574  rtl/vote_decide.sv
db60acd1f398d2ce8e57a9a807f99065c11394510d8bd4c0ffe1e67634d7c6f7  rtl/word_decode.sv
8bd20606a869956d43ef1a4eebbb42b6d975b1587dae206c774840be944255f6  tb/spi4rx_tb.sv
cfa389131ed91944cd1bd7314d1c14192b9fdaa7af2b7fb38cf527b6fa8e24dd  tb/spi4rx_tb_pkg.sv
f34c39979ea51eb19174221a01468ebdb71c30ad0985b236a9e9c7f7312e918a  tests/unit/clock_gate_model.sv
6c5d903cecbfd4aacdc769e4a768a42a30c2414ea26f6e8048f3404903619138  tests/unit/config_hold_check.sv
a3e4798c3864573babeda26936ae65fe857f78e4516ca1948303ec8262fe26a8  tests/unit/edge_vote.f
250163d725c1bfe5c6af9fde86daebab3a7a05e6d4968f8ed3c60d31c1ea9fac  tests/unit/edge_vote_tb.sv
a573c33d1f1811ea61f11b4fd424cef813c726f6c0f1d5cea81e11001d251b4c  tests/unit/lane_front.f
74b3a8082d05c616cfd2a07e926c57863a6054ff04cbc55a0e81f4b165b31ebd  tests/unit/lane_front_tb.sv
fc5d972726bfc326f8d21c443a4540e0a616634f09c94f5866254d6ce884d1ad  tests/unit/port_link.f
981779c618fe554da9820165ef8995e48dd85eb7c0c364e07d66da984f269394  tests/unit/port_link_tb.sv
761c8232e46b0ea40aa0088b5712cc984319bb2530e803f0776ed9e2386116f3  tests/unit/port_read.f
8027c7d10f037138e96411d1df1b4f2712ce1fe80c83bb8c6fac6710ff7d6986  tests/unit/port_read_tb.sv
95e349c4320013d597ca0354290b077210e78096d3c8601ca219d439e0f31fa7  tests/unit/port_regs.f
c3e69bec27e8bf4b5e28433e341d03d3a09af6a718c8d6f8db8198ebf4b0a908  tests/unit/port_regs_tb.sv
114d990462f805626b498a14962b16165ed194611eb2b6e7c051b53b3bcef252  tests/unit/port_standin.sv
4175ebe7cc91f0d6e0495fbc0196ef14c347162e70ecbd18278726cab831c448  tests/unit/rx_back.f
76ba38a5107149e6e8fb84accaa8c4b68320d951239903a7075b763b71af0db7  tests/unit/rx_back_tb.sv
1bf597db2ddac413ef43bc7ff791bc172b3f145135b0e03fc3590499613d9617  tests/unit/spi4rx_port.f
0bed60d26f859749547466faf93fe4cec26ade91a7b696a987bf27ebc6b8beb2  tests/unit/spi4rx_port_tb.sv
f5d1ff94dba1782a827d9b5097f479a4edc4ab1ac5b2d1085a01a8125d1a44ae  tests/unit/status_gen.f
2b5497ec099e5d19861c5b42bbaf3a564974d7252b280de4537eb92da99cb3c7  tests/unit/status_gen_tb.sv
f8cd8e7a050000365ac04d61ec5b6d1b2fe7e51454c8495add678f6f452844f1  tests/unit/top_units_tb.f
cadc07add833c78be23c8b07e2a617294bd4d9fcd0fcc4146b64abc7c1055f84  tests/unit/top_units_tb.sv
