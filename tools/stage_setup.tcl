# Wire estimates from the extraction rules, so that the tree, the repairs and the reports before routing foretell
# the extracted wires. The layer values alone overstate clock insertion at the tree stage.
set_extraction_rules_file $rcx_rules
