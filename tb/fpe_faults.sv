package fpe_faults_pkg;

  // stuck-at-1 cell of prot_tab, read by its macro model
  bit prot_cell_stuck = 0;
  int prot_cell_word = 0;
  int prot_cell_bit = 0;

endpackage
