# Move out_valid's pin from Metal3 to TopMetal2, which belongs to the chip
/^  PIN out_valid$/,/^  END out_valid$/s/^      LAYER Metal3 ;/      LAYER TopMetal2 ;/
