# The base outline has no settings of its own. It is the start of the reduced
# outline's [frozen] table.
