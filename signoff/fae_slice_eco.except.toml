# Written by flow/common/eco_except.py from the start and final DEF of the slice's ECO.
# The start cells that the ECO removes, which are the gates of the changed registers'
# old cones, and the registers that it adds to the clock tree.
[frozen]
except = [
  "_11365_",
  "_11371_",
  "_11372_",
  "_11373_",
  "_11386_",
  "_11391_",
  "_11392_",
  "_11397_",
  "_11402_",
  "_11407_",
  "_11412_",
  "_11417_",
  "_11422_",
  "_11551_",
  "_11552_",
  "_11553_",
  "_11554_",
  "_11555_",
  "_11556_",
  "_11557_",
  "_11558_",
  "_11559_",
  "_11560_",
  "_11561_",
  "_11562_",
  "_11692_",
  "_11693_",
  "_11694_",
  "_11695_",
  "_11696_",
  "_11697_",
  "_11698_",
  "_11699_",
  "_11700_",
  "_11701_",
  "_11702_",
  "_11832_",
  "_11833_",
  "_11834_",
  "_11835_",
  "_11836_",
  "_11837_",
  "_11838_",
  "_11839_",
  "_11840_",
  "_11841_",
  "_11842_",
  "_11843_",
  "_11844_",
  "_12052_",
  "_12053_",
  "_12054_",
  "_12059_",
  "_12060_",
  "_12061_",
  "_12062_",
  "_12063_",
  "_12064_",
  "_12065_",
  "_12067_",
  "_12068_",
  "_12070_",
  "_12071_",
  "_12073_",
  "_12074_",
  "_12076_",
  "_12077_",
  "_12079_",
  "_12080_",
  "_12158_",
  "_12423_",
  "_12425_",
  "_12427_",
  "_12429_",
  "_12431_",
  "_12433_",
  "_12435_",
  "_12437_",
  "_13228_",
  "_13229_",
  "_13232_",
  "_13234_",
  "_13270_",
  "_13849_",
  "_15678_",
  "_15679_",
  "_15680_",
  "_15681_",
  "_15684_",
  "_15687_",
  "_15690_",
  "_15693_",
  "_15696_",
  "_15699_",
  "_15702_",
  "_15705_",
  "_15708_",
  "_15709_",
  "_15710_",
  "_15711_",
  "_15712_",
  "_15714_",
  "_15715_",
  "_15716_",
  "_15717_",
  "_15718_",
  "_15719_",
  "_15720_",
  "_15721_",
  "_15722_",
  "_15723_",
  "_15724_",
  "_15725_",
  "_15726_",
  "_15727_",
  "_15728_",
  "_15729_",
  "_15730_",
  "_15731_",
  "_15732_",
  "_15733_",
  "_15734_",
  "_15735_",
  "_15736_",
  "_15737_",
  "_15738_",
  "_15739_",
  "_15740_",
  "_15741_",
  "_15742_",
  "_15743_",
  "_15744_",
  "_15745_",
  "_15746_",
  "_15747_",
  "_15748_",
  "_15749_",
  "_15750_",
  "_15751_",
  "_15752_",
  "_15753_",
  "_15754_",
  "_15756_",
  "_15757_",
  "_15758_",
  "_15759_",
  "_15760_",
  "_16707_",
  "_16749_",
  "_16750_",
  "_16751_",
  "_16752_",
  "_16753_",
  "_16754_",
  "_16755_",
  "_16756_",
  "_16889_",
  "_16890_",
  "_16891_",
  "_16892_",
  "_16893_",
  "_16894_",
  "_16895_",
  "_16896_",
  "_16897_",
  "_16898_",
  "_16899_",
  "_16900_",
  "_16901_",
  "_16902_",
  "_16903_",
  "_16904_",
  "_16905_",
  "_16906_",
  "_16907_",
  "_16908_",
  "_16909_",
  "_16910_",
  "_16911_",
  "_16912_",
  "_16913_",
  "_16914_",
  "_16915_",
  "_17696_",
  "_17697_",
  "_17698_",
  "_17699_",
  "_17700_",
  "_17701_",
  "_17851_",
  "_17853_",
  "_17854_",
  "_17855_",
  "_17867_",
  "_17871_",
  "_17875_",
  "_17876_",
  "_17906_",
  "_17907_",
  "_17908_",
  "_17910_",
  "_17913_",
  "_17914_",
  "_17915_",
  "_17916_",
  "_17917_",
  "_17918_",
  "_17920_",
  "_17921_",
  "_17922_",
  "_17923_",
  "_17924_",
  "_17925_",
  "_17926_",
  "hold2107",
  "hold3157",
  "hold3178",
  "hold3259",
  "hold3260",
  "hold3261",
  "hold3262",
  "hold3295",
  "hold3296",
  "rebuffer1596",
  "rebuffer1816",
  "rebuffer237",
  "rebuffer238",
  "rebuffer239",
  "rebuffer250",
  "rebuffer261",
  "rebuffer414",
  "rebuffer607",
  "rebuffer827",
  "rebuffer858",
  "rebuffer877",
  "rebuffer878",
  "rebuffer879",
  "rebuffer880",
  "rebuffer881",
  "rebuffer882",
  "rebuffer883",
  "rebuffer884",
  "rebuffer885",
  "rebuffer886",
  "rebuffer887",
  "rebuffer888",
  "rebuffer889",
  "rebuffer890",
  "rebuffer897",
  "u_read.op_visit$_SDFF_PP0_",
  "u_read.request_visit$_SDFF_PP0_",
  "u_scanner.capture_walk$_SDFF_PP0_",
  "u_scanner.clear_walk$_SDFF_PP0_",
  "u_scanner.first_walk$_SDFF_PP0_",
  "u_scanner.walk_busy$_SDFF_PP0_",
  "u_scanner.walk_index[0]$_SDFF_PP0_",
  "u_scanner.walk_index[1]$_SDFF_PP0_",
  "u_scanner.walk_index[2]$_SDFF_PP0_",
  "u_scanner.walk_index[3]$_SDFF_PP0_",
  "u_scanner.walk_index[4]$_SDFF_PP0_",
  "u_scanner.walk_index[5]$_SDFF_PP0_",
  "u_scanner.walk_index[6]$_SDFF_PP0_",
  "u_scanner.walk_index[7]$_SDFF_PP0_",
  "u_scanner.walk_wait[0]$_SDFFE_PP0P_",
  "u_scanner.walk_wait[10]$_SDFFE_PP0P_",
  "u_scanner.walk_wait[11]$_SDFFE_PP0P_",
  "u_scanner.walk_wait[12]$_SDFF_PP0_",
  "u_scanner.walk_wait[1]$_SDFFE_PP0P_",
  "u_scanner.walk_wait[2]$_SDFFE_PP0P_",
  "u_scanner.walk_wait[3]$_SDFFE_PP0P_",
  "u_scanner.walk_wait[4]$_SDFFE_PP0P_",
  "u_scanner.walk_wait[5]$_SDFFE_PP0P_",
  "u_scanner.walk_wait[6]$_SDFFE_PP0P_",
  "u_scanner.walk_wait[7]$_SDFFE_PP0P_",
  "u_scanner.walk_wait[8]$_SDFFE_PP0P_",
  "u_scanner.walk_wait[9]$_SDFFE_PP0P_",
  "u_write.write_visit$_SDFF_PP0_",
]
