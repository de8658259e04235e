bf5cd12a532e7872ebb6adb3257b5d67  final.odb
86a4397b644263bd1e36fce8d3385f55  final.def
94180a6e9ef0710d25989a36bd7111d3  final.v
9e3633be4c51a524b31709a7328ec568  scan_chains.txt
