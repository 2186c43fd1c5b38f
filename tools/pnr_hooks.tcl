# Back-end options of the layout tool

# Clock trees
# Bound the skew, or the tree builder spends skew on timing. The bound
# counts the tree's own skew and a reserve for routing.
set tree_options {-max_skew 0.3}

# Detailed routing
# End a route that does not converge after this many seconds; the
# violations left are then reported as usual.
proc route_limit_options {seconds} { list -droute_time_limit $seconds }

# Write the router's markers of a routed database to a report, routing
# nothing.
proc check_routes {report} { detailed_route -check_only -output_drc $report }
