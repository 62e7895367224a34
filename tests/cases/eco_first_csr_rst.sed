s/^\(    \.D(\)eco_csr_reset)/\1_051217_)/
