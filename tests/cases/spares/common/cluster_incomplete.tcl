odb::dbInst_destroy [find_inst spare_c001_xnor2]
puts "planted: spare_c001_xnor2 removed"
