VERSION 5.8 ;

MACRO sg13g2_inv_1
  CLASS CORE ;
  SIZE 1.0 BY 1.0 ;
END sg13g2_inv_1

MACRO sg13g2_buf_1
  CLASS CORE ;
  SIZE 1.5 BY 1.0 ;
END sg13g2_buf_1

MACRO sg13g2_nand2_1
  CLASS CORE ;
  SIZE 2.0 BY 1.0 ;
END sg13g2_nand2_1

MACRO sg13g2_xor2_1
  CLASS CORE ;
  SIZE 4.0 BY 1.0 ;
END sg13g2_xor2_1

MACRO sg13g2_dfrbpq_1
  CLASS CORE ;
  SIZE 10.0 BY 1.0 ;
END sg13g2_dfrbpq_1

MACRO sg13g2_sdfrbpq_1
  CLASS CORE ;
  SIZE 12.0 BY 1.0 ;
END sg13g2_sdfrbpq_1

MACRO sg13g2_fill_1
  CLASS CORE SPACER ;
  SIZE 0.5 BY 1.0 ;
END sg13g2_fill_1

END LIBRARY
