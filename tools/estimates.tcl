# Wire estimates for the layout tool. laypnr foretells extracted parasitics from the kit's
# extraction rules once they are read, in place of one resistance and capacitance per micron for
# all signals and one for all clocks. On this block the clock arrivals so estimated after the tree
# came within 1 ps (standard deviation) of those extracted after routing, against 3 ps and a 39 ps
# offset with the platform's values. The flow sources this file where it sets its wire values.
set_extraction_rules_file $::env(RCX_RULES)
