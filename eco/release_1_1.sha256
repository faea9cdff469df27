e1f8826e7f9b0de34a29fbdc8a46cb235d6c9ca2f8565612ceece7111118df8f  final.def
