# RTL comparison on its own

# In a whole run the comparison pairs too few registers with the RTL and
# leaves the rest unproved (signoff/pending); alone it proves every register
# and SRAM input in a few minutes
include = ["signoff/hitclust.toml"]
