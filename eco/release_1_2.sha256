0224cdb1e2f79eb2a3fb38999ffacc2659c182e1054fcf16fa38eec7ea7a4fcf  final.def
