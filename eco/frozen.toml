# Written by flow/eco_frozen.py from the ECO stage (make eco-frozen).
# The cells that the new cones left without loads, with their antenna
# diodes, and the added flops as new sinks of the clock tree.
[frozen]
except = [
  "u_regs.snapshot_clear$_DFFE_PN0P_",
  "_202232_",
  "_202191_",
  "_202187_",
  "_202180_",
  "_202175_",
  "_202166_",
  "_183131_",
  "_202230_",
  "_202227_",
  "_202220_",
  "_202218_",
  "_202212_",
  "_202208_",
  "_202204_",
  "_202200_",
  "_202196_",
  "_202162_",
  "_202123_",
  "_202118_",
  "_202114_",
  "_202107_",
  "_202097_",
  "_183067_",
  "_202160_",
  "_202156_",
  "_202152_",
  "_202148_",
  "_202144_",
  "_202140_",
  "_202136_",
  "_202131_",
  "_202127_",
  "_202093_",
  "_202052_",
  "_202046_",
  "_202042_",
  "_202037_",
  "_202028_",
  "_182997_",
  "_202091_",
  "_202087_",
  "_202083_",
  "_202079_",
  "_202075_",
  "_202070_",
  "_202066_",
  "_202062_",
  "_202058_",
  "_202370_",
  "_202329_",
  "_202325_",
  "_202318_",
  "_202313_",
  "_202304_",
  "_183270_",
  "_202368_",
  "_202365_",
  "_202358_",
  "_202356_",
  "_202350_",
  "_202346_",
  "_202342_",
  "_202338_",
  "_202334_",
  "_202300_",
  "_202260_",
  "_202255_",
  "_202251_",
  "_202245_",
  "_202236_",
  "_183206_",
  "_202298_",
  "_202296_",
  "_202290_",
  "_202286_",
  "_202282_",
  "_202278_",
  "_202274_",
  "_202270_",
  "_202266_",
  "_202024_",
  "_201983_",
  "_201979_",
  "_201972_",
  "_201967_",
  "_201958_",
  "_182924_",
  "_202022_",
  "_202019_",
  "_202012_",
  "_202010_",
  "_202004_",
  "_202000_",
  "_201996_",
  "_201992_",
  "_201988_",
  "_201954_",
  "_201913_",
  "_201909_",
  "_201902_",
  "_201897_",
  "_201888_",
  "_182860_",
  "_201952_",
  "_201949_",
  "_201942_",
  "_201940_",
  "_201934_",
  "_201930_",
  "_201926_",
  "_201922_",
  "_201918_",
  "_201884_",
  "_201843_",
  "_201839_",
  "_201832_",
  "_201827_",
  "_201818_",
  "_182796_",
  "_201882_",
  "_201879_",
  "_201872_",
  "_201870_",
  "_201864_",
  "_201860_",
  "_201856_",
  "_201852_",
  "_201848_",
  "_201812_",
  "_201772_",
  "_201767_",
  "_201763_",
  "_201757_",
  "_201748_",
  "_182732_",
  "_201810_",
  "_201808_",
  "_201802_",
  "_201798_",
  "_201794_",
  "_201790_",
  "_201786_",
  "_201782_",
  "_201778_",
  "_201744_",
  "_201704_",
  "_201699_",
  "_201695_",
  "_201689_",
  "_201680_",
  "_182654_",
  "_201742_",
  "_201740_",
  "_201734_",
  "_201730_",
  "_201726_",
  "_201722_",
  "_201718_",
  "_201714_",
  "_201710_",
  "_201676_",
  "_201636_",
  "_201631_",
  "_201627_",
  "_201621_",
  "_201612_",
  "_182576_",
  "_201674_",
  "_201672_",
  "_201666_",
  "_201662_",
  "_201658_",
  "_201654_",
  "_201650_",
  "_201646_",
  "_201642_",
  "_201606_",
  "_201566_",
  "_201561_",
  "_201557_",
  "_201551_",
  "_201542_",
  "_182500_",
  "_201604_",
  "_201602_",
  "_201596_",
  "_201592_",
  "_201588_",
  "_201584_",
  "_201580_",
  "_201576_",
  "_201572_",
  "_203843_",
  "_202189_",
  "_202185_",
  "_202178_",
  "_202173_",
  "_202164_",
  "_183126_",
  "_202229_",
  "_202206_",
  "_202112_",
  "_202095_",
  "_183062_",
  "_202150_",
  "_202142_",
  "_202125_",
  "_202026_",
  "_182995_",
  "_202089_",
  "_202085_",
  "_202081_",
  "_202056_",
  "_202323_",
  "_202302_",
  "_183265_",
  "_202367_",
  "_202344_",
  "_202336_",
  "_202234_",
  "_183204_",
  "_202294_",
  "_202284_",
  "_202264_",
  "_201977_",
  "_201970_",
  "_201965_",
  "_201956_",
  "_182919_",
  "_202021_",
  "_201998_",
  "_201907_",
  "_201886_",
  "_182855_",
  "_201951_",
  "_201928_",
  "_201920_",
  "_201814_",
  "_201816_",
  "_201881_",
  "_201858_",
  "_201850_",
  "_201746_",
  "_182727_",
  "_201806_",
  "_201796_",
  "_201776_",
  "_201678_",
  "_182649_",
  "_201738_",
  "_201728_",
  "_201708_",
  "_201610_",
  "_201660_",
  "_201640_",
  "_201540_",
  "_182495_",
  "_201590_",
  "_201570_",
  "_203837_",
  "_203842_",
  "_203775_",
  "_202292_",
  "_201804_",
  "_201736_",
  "_203793_",
  "_203835_",
  "_203840_",
  "_203829_",
  "_203833_",
  "_203819_",
  "_203838_",
  "_203828_",
  "_203831_",
  "_203797_",
  "_203802_",
  "_203805_",
  "_203817_",
  "_203823_",
  "_203826_",
  "_203795_",
  "_203800_",
  "_203799_",
  "_203804_",
  "_203816_",
  "_203825_",
  "_203814_",
  "_203812_",
  "_203808_",
  "_203813_",
  "_203807_",
]
