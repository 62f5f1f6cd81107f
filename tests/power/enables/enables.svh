  assign enables = '0;
