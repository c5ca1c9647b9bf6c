# The first clock sink's arrival taken out of the FF arrivals
0,/^sink /{/^sink /d}
