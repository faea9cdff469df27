9ae72af8667e84e1ebba94e1a997bacfd2ab28edb59d5a1511f4aa2f5eb2afe2  final.def
