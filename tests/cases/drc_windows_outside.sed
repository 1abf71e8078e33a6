# Bad input of scripts/drc_l_coverage.py: the first draw's first window
# moved to column 23, one beyond the die's 23 columns (0 to 22)
0,/windows: 0,2 /s/windows: 0,2 /windows: 23,2 /
