# laypnr's estimates from the platform's extraction rules, for balancing clock branches

# laypnr foretells extraction from the rules file once it has read it. A later set_layer_rc or
# set_wire_rc, as the flow's own parasitics script gives, replaces the rules again.
set_extraction_rules_file $::env(RCX_RULES)
estimate_parasitics -placement
