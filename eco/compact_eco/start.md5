92c97306a58bc3ff755aa89d847cc64f  haiphong_mpt.def
2021d2179378c42434d92e0fdbc67c4d  haiphong_mpt.v
