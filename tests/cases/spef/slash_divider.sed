# expect: drivers have no parasitics
# The final SPEF with its divider set back to '/', under which read_spef takes the units' prefixes for
# modules and annotates none of their nets.
s#^\*DIVIDER |$#*DIVIDER /#
