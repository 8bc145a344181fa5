# The flat session holds about 450,000 cells. The router's timer reads and times it in about half a
# minute, OpenROAD's in several.
CHECK_TIMER ?= /usr/local/bin/laypnr
