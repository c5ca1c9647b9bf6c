# The engine LEF's res_valid pin moved 1 um in from the west edge
/^  PIN res_valid$/,/^  END res_valid$/s/RECT  0 \([0-9.]*\) 0.192 /RECT  1 \1 1.192 /
