s/spare_j05_mux2/removed_j05_mux2/g
