# The tree builder trades skew for slack unless bounded. Port registers must stay
# within 30 ps of the clock's mean arrival, so the whole tree is held to that.
lappend ::clock_tree_options -max_skew 30
