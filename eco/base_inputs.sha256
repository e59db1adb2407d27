7aea92740aada6d99bde56fcb2cc7f1f264e391aa4e9040ace75a673ed436c5a  design.json
3dde704f8547a8cd9fba72dc2c978b32401d2d09957476f62bbeaab666afc3ac  constraints/capture.sdc
8c1048775f891b7f8692cb820b3a966018b673d8d8b4a3a3bf67872986f87675  constraints/flow.sdc
e78d6acdf346a48c124949d4250c0d090b43aa9e8bcff5a1bf0b412799905c04  constraints/func.sdc
a7aedd827b51d921f70df57f973166aeaa75e064dd6e96bc63cf7e8f1ece1a19  constraints/shift.sdc
93facc79692b6de37a8fb46665fa39d7f785dcb23519aaeabcb2c6f0af7de51e  rtl/acs_array.sv
c851b10e61c48b0217d42ce064578abdd67c97dc2b621df3e29ea81055e3d9d9  rtl/acs_unit.sv
036c177443aa9917fee4bbfde284c8f9006ce8a2e86b595d7770bb5dfc8aca7d  rtl/ahb_regs.sv
0394f1b930fb117bc8e7d7590eeb01cb7d0697f5d9ada9e890111e4a9ba3ef38  rtl/async_fifo.sv
5c4830b94f99b3b5407e575d59b5590fde1e41fd723bc7528933714473ab2ac1  rtl/ble_acquire.sv
866348d25cc643a89859694d4e31fc939e76ccd128c523dd6e13fc12d1f185c6  rtl/branch_metrics.sv
d80027c67a09c5f297911d9454ce0dc0faeacf2249e9e17c06a50bd8255723ad  rtl/cfg_shadow.sv
85a7b1fc4392f9b42e01162f7cb1db39a03ad60c589a3581e23ce163586f1037  rtl/clock_controller.sv
987af959d621c566f15c4c636e0853b104b8e3d829f5f5e6b59f9c68334f9a48  rtl/clock_gate.sv
a5898e9d41460df9821aeabb4f6757105590d74aa62060e25b53a283e5eea51e  rtl/clock_mux.sv
9beea02d1d74765c588fe66b999d89d574cf3a79c53b7ab457dce8205b2506de  rtl/counter_snapshot.sv
c699056245ea08ff8543534ba74c2e9b361f237a0460fc0cb49f57cb912fc185  rtl/dec_sram.sv
bd06b6b1683f6f6461693bc960ffb51ea7118f99fff95d9fbb999eb98ead5195  rtl/discriminator.sv
4bcc3877db03b162f0bb1030166181a16bba59df9bd93c29e85bcf6cd2e13945  rtl/eureka_demod.sv
bcf46faa893e3d4e69c6fbcc946330e03cad7177b46f183cdd5c3b13d0b39a93  rtl/eureka_pkg.sv
99f8f5aef326a2c2e34b01bb173bb95f4c545bd8c6ac8d95f0a753edb7df47c5  rtl/event_counter.sv
57578ea2a828331b05c16aea0b467e362943df3a4428b5e41933c75822c02b6c  rtl/fe_to_trl.sv
f077fb9bdf03c58b86e8a3ae8d56e77603f83ae705551e0bb4fd86b2752984fe  rtl/packet_tracker.sv
1b0d233baf1634917a626f15ce88b5afeb36e96197a2df20f0fb7127e29063d4  rtl/pm_sram.sv
f4aeb55fe006931d20cd64f36dc59adc9d5966755a9584291e24f265bf865e2e  rtl/pulse_table.sv
25ee53c9003afa6a9daa6242c036a1bb60b7d09701db5868edf7125142a131a9  rtl/reset_sync.sv
d0a4f9e4d4e715dbdaa20163e433e7539158ebdd65fe57dd9a71acad48a21700  rtl/slot_manager.sv
4b151446c7bd30ced8fbc6aaa13fb5d634ce6d25483e27aa0dbe98c707362834  rtl/smp_capture.sv
400be25d320b7eaa69a1d837b04d236eeb5981550b0744e846c02063ec0ab409  rtl/sync_bit.sv
069e67f17a9d055ac53fc16d9337002d5e7a7de70693b90b974bd1f4619335a7  rtl/traceback.sv
ebca498e7e75c787e50495f0eec9e7e5211ea72e6b54e2bb2bb04627657ebede  rtl/traceback_engine.sv
1073ded3200bc3fa44b35808e7a9d6e532a47817fa09f559c5f4c4acc30096c3  rtl/trl_to_host.sv
7cb532e5e3267b1a57ea401abdea85860f6819421393ce99452431879003cab6  rtl/zb_correlator.sv
2c6e388686809da36e42ed02267ff27a2c893bff46873ebee246823bde12ce02  rtl/zb_pattern_pkg.sv
ebd9c7a03fbb88d9457f74ff8e7b2b7316d28f883de8a9c68d5e089482d6d51b  flow/config.mk
973d39dd8863e66b78eb18afc129a04dab96a408d4ab7966d56a0069802ed696  flow/clock_roots.tcl
ab655dbc8af0703b2e1905eedc5e71af955b7fddbc09ce9a37a779fd09ed39b2  flow/clock_tree.tcl
bf8765a02889f7acdf608dca8867bba47e71797012b145cd6481d1cf3f541e88  flow/decap.tcl
ce6c98c9223a04e4b69f55ea7099bfa313ade5ba2226198ac52e8f7b2e02ec43  flow/fastroute.tcl
6eadbbdc954cc0e5df4fc36ad8a02e51e46ae989708ed2126658e90246a7438c  flow/floorplan.tcl
11c75b0550761de1d849381aef9fd54021f76de8cca883e1957f343c3d791110  flow/global_place.tcl
ded1f6e6d8ecfb6199bad639cc921ff9c427882b9084d9d184d97558dc7f5ee4  flow/global_route.tcl
b02728c398c231159b7330ece2571a2ed7bb6a66e5a712af6b593845ee5c3ae0  flow/macro_drivers.tcl
1979021bced7241dbd61202b92345536d1804e5fdfebe6184fb348a42ae6b08a  flow/pdn.tcl
ed0a0daf23d2e0d243076b68eb609535c27970d8bf31a3472d144d2720e5f42a  flow/port_buffers.tcl
3c85f1af2daba8e3e2dd11208b44a337bcf07d66ec209be90533636d9aa4132f  flow/post_cts.tcl
53207804dc321dac96b0b968adfdf78f6c2a000f730af5a6bf7a5c4be1a7ae0b  flow/scan_stitch.tcl
dd66d5ce4bacd9508755878b0d836b2f1b172eaac819179235f119b8a7373cc5  flow/scan_swap.tcl
a6414fd3d96e56e4414c7065d87f1b023bfb95a204d6e18ebc40c1e63132951c  flow/sram_registers.tcl
2e4d02e6145a0f4163e0ad9c29d18b49ade9388977488ec8c1df8295fdf7987c  flow/tracks.tcl
