# expect: the committed list differs from the run's
removed ahb_slave/_0632_
removed ahb_slave/_0633_
removed ahb_slave/_0634_
removed ahb_slave/_0636_
removed ahb_slave/_0637_
removed ahb_slave/_0638_
removed ahb_slave/_0639_
removed ahb_slave/_0640_
removed ahb_slave/_0641_
removed ahb_slave/_0642_
removed ahb_slave/_0643_
removed ahb_slave/_0645_
removed ahb_slave/_0646_
removed ahb_slave/_0648_
removed ahb_slave/_0649_
removed ahb_slave/_0914_
removed ahb_slave/_0915_
removed ahb_slave/_0916_
removed ahb_slave/_0917_
removed ahb_slave/_0918_
removed ahb_slave/_0919_
removed ahb_slave/_0920_
removed ahb_slave/_0921_
removed ahb_slave/_0922_
removed ahb_slave/_0923_
removed ahb_slave/_0924_
removed ahb_slave/_0925_
removed ahb_slave/_0954_
removed ahb_slave/_0956_
removed ahb_slave/_0957_
removed ahb_slave/_0962_
removed ahb_slave/_0963_
removed ahb_slave/_0964_
removed ahb_slave/_0971_
removed ahb_slave/_0972_
removed ahb_slave/_1049_
removed ahb_slave/_1050_
removed ahb_slave/_1051_
removed ahb_slave/_1052_
removed ahb_slave/_1053_
removed ahb_slave/_1054_
removed ahb_slave/_1055_
removed ahb_slave/_1056_
removed ahb_slave/_1057_
removed ahb_slave/_1058_
removed cdc/_1215_
removed counters/_1380_
removed counters/_1382_
removed counters/_1571_
removed counters/_1572_
removed counters/_1577_
removed counters/_1578_
removed counters/_1579_
removed counters/_1582_
removed counters/_1584_
removed counters/_1585_
removed counters/_1631_
removed counters/_1634_
removed counters/_1635_
removed counters/_1636_
removed counters/_1640_
removed counters/_1641_
removed counters/_1642_
removed counters/_1643_
removed counters/_1644_
removed counters/_1645_
removed counters/_1648_
removed counters/_1649_
removed counters/_1650_
removed counters/_1651_
removed counters/_1652_
removed counters/_1653_
removed counters/_1654_
removed counters/_1656_
removed counters/_1657_
removed counters/_1659_
removed counters/_1660_
removed counters/_1661_
removed counters/_1662_
removed counters/place6623
removed walk_engine/_8211_
removed walk_engine/_8212_
removed walk_engine/_8213_
removed walk_engine/_8216_
removed walk_engine/_8218_
removed walk_engine/_8219_
removed walk_engine/_8220_
removed walk_engine/_8221_
removed walk_engine/_8223_
removed walk_engine/_8224_
removed walk_engine/_8225_
removed walk_engine/_8227_
removed walk_engine/_8228_
removed walk_engine/_8229_
removed walk_engine/_8230_
removed walk_engine/_8234_
removed walk_engine/_8236_
removed walk_engine/_8239_
removed walk_engine/_8243_
removed walk_engine/_8247_
removed walk_engine/_8251_
removed walk_engine/_8330_
removed walk_engine/_8331_
removed walk_engine/_8334_
removed walk_engine/_8338_
removed walk_engine/_8342_
removed walk_engine/_8346_
removed walk_engine/_8350_
removed walk_engine/_8352_
removed walk_engine/_8353_
removed walk_engine/place5461
register ahb_slave/pending_write$_DFFE_PP_
register cdc/cpl_dropped_clear$_SDFF_PN0_
