Release 1.0-rc1
===============

Written by ``scripts/release_record.py`` from the hand-off folder.

Commit 8597d6b1f4eb63f4599f8db5fbb92a481cfa2d83. Sign-off run: signoff-10, SIGNOFF PASS on variant eco17a at commit 5bdab92.

=======================================  ===========  ================================================================
File                                           Bytes  SHA-256
=======================================  ===========  ================================================================
``odtu_slice.gds``                       115,489,628  6057ac70851a4d0db39b8cc299c9aa6438fd447f588e7fbd60e86fc2019214c4
``odtu_slice.lef``                           122,577  5587a3ea0c7bad277a69521e6898ff6ed6cbda27c77bdb6855617d22bc786d1a
``odtu_slice.pins``                           59,696  ae1c5f585c9a69fe6665db5b25b61780a5c06c9de6b62c972c832aeb798eaf16
``odtu_slice.v``                          10,419,929  03062bcf2f54d83e27386700a1c26a8e640d019b410c2ea200980c51bb2635e6
``odtu_slice_ff_n40C_1v95.spef``          62,483,737  bcc0070145e1840d0498973ad2416e2592fa68e177c39d9df32a23000e9fc224
``odtu_slice_mode10g.sdc``                     5,808  c458f8c90dc2ffa9d31dba393d84b18ded6e010c5445b0b0ff724f3777bc7b7e
``odtu_slice_mode10g_ff_n40C_1v95.lib``      505,993  044452dcb655acbd72d64cde0a4fd727b0c88bb601db976dd9a4ccda0943647e
``odtu_slice_mode10g_ss_100C_1v60.lib``      506,098  f9ba4101dd94a8ee1540e4922e3a213b1f5d770e15358439b6996ad5ba42d1c5
``odtu_slice_mode2g5.sdc``                     5,814  cfb35861a77bd0d58c16ba254b581a1a9a2046eeec9cfe9819744c787852d77d
``odtu_slice_mode2g5_ff_n40C_1v95.lib``      505,993  aa811c237e0fe57c680673c3aa4206803f5ef0e7016f613af5317204bab4d53e
``odtu_slice_mode2g5_ss_100C_1v60.lib``      506,098  214a09752520fd0922fa7a8f4d8994e5cfdae699082ed75889631990fb31e744
``odtu_slice_pins.tcl``                       66,194  da7ae8cd3eb7626c331c1bcadfece064cc7e7a3999a6878d3e8240737a5c1daf
``odtu_slice_shift.sdc``                       3,873  4fe8c180ba93f05d2f5517732a6493eb17e5c49b47d4226b923d80da2bf4cb37
``odtu_slice_shift_ff_n40C_1v95.lib``        506,561  737265024a3055e279ce868d07e07bde30aa7b1e5fe4e8d2f08771aad47e00d0
``odtu_slice_shift_ss_100C_1v60.lib``        507,584  9f5ec70b600e94fa08f2ff60b89619f2493a0e49b8f6294d2353866149cf9e14
``odtu_slice_ss_100C_1v60.spef``          64,152,734  aaaf11bbb4ab1de9f23c757947c2afcd8608b3e9b70f878559645568651630e3
=======================================  ===========  ================================================================
