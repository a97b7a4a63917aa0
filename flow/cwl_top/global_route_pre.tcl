# Global routing of the top

# Route on one thread. At seven threads, one of four global routes of the same
# clock-tree database gave three nets other guides, and the detailed route and
# the scan hop's hold followed them. On one thread two runs were identical.
set_thread_count 1
