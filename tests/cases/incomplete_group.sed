s/spare_@junction_group@_mux2/removed_@junction_group@_mux2/g
