set signoff_wires 1
