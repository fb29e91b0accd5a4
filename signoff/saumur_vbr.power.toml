# ============================================================================
# saumur_vbr.power.toml  Bump feed points, written by flow/bumps.py
# ============================================================================
[power]
# 5 x 4 bumps at 50 um, 10 VDD and 10 VSS pads of 16 um
sources.VDD = [
    ["M9", 36.160, 18.160],
    ["M9", 36.160, 12.160],
    ["M9", 36.160, 6.160],
    ["M9", 30.160, 18.160],
    ["M9", 30.160, 12.160],
    ["M9", 30.160, 6.160],
    ["M9", 36.160, 120.160],
    ["M9", 36.160, 114.160],
    ["M9", 36.160, 108.160],
    ["M9", 30.160, 120.160],
    ["M9", 30.160, 114.160],
    ["M9", 30.160, 108.160],
    ["M9", 90.160, 66.160],
    ["M9", 90.160, 60.160],
    ["M9", 84.160, 66.160],
    ["M9", 84.160, 60.160],
    ["M9", 78.160, 66.160],
    ["M9", 78.160, 60.160],
    ["M9", 90.160, 168.160],
    ["M9", 90.160, 162.160],
    ["M9", 90.160, 156.160],
    ["M9", 84.160, 168.160],
    ["M9", 84.160, 162.160],
    ["M9", 84.160, 156.160],
    ["M9", 78.160, 168.160],
    ["M9", 78.160, 162.160],
    ["M9", 78.160, 156.160],
    ["M9", 138.160, 18.160],
    ["M9", 138.160, 12.160],
    ["M9", 138.160, 6.160],
    ["M9", 132.160, 18.160],
    ["M9", 132.160, 12.160],
    ["M9", 132.160, 6.160],
    ["M9", 126.160, 18.160],
    ["M9", 126.160, 12.160],
    ["M9", 126.160, 6.160],
    ["M9", 138.160, 120.160],
    ["M9", 138.160, 114.160],
    ["M9", 138.160, 108.160],
    ["M9", 132.160, 120.160],
    ["M9", 132.160, 114.160],
    ["M9", 132.160, 108.160],
    ["M9", 126.160, 120.160],
    ["M9", 126.160, 114.160],
    ["M9", 126.160, 108.160],
    ["M9", 186.160, 66.160],
    ["M9", 186.160, 60.160],
    ["M9", 180.160, 66.160],
    ["M9", 180.160, 60.160],
    ["M9", 186.160, 168.160],
    ["M9", 186.160, 162.160],
    ["M9", 186.160, 156.160],
    ["M9", 180.160, 168.160],
    ["M9", 180.160, 162.160],
    ["M9", 180.160, 156.160],
    ["M9", 240.160, 18.160],
    ["M9", 240.160, 12.160],
    ["M9", 240.160, 6.160],
    ["M9", 234.160, 18.160],
    ["M9", 234.160, 12.160],
    ["M9", 234.160, 6.160],
    ["M9", 228.160, 18.160],
    ["M9", 228.160, 12.160],
    ["M9", 228.160, 6.160],
    ["M9", 240.160, 120.160],
    ["M9", 240.160, 114.160],
    ["M9", 240.160, 108.160],
    ["M9", 234.160, 120.160],
    ["M9", 234.160, 114.160],
    ["M9", 234.160, 108.160],
    ["M9", 228.160, 120.160],
    ["M9", 228.160, 114.160],
    ["M9", 228.160, 108.160],
]
sources.VSS = [
    ["M9", 39.160, 69.160],
    ["M9", 39.160, 63.160],
    ["M9", 39.160, 57.160],
    ["M9", 33.160, 69.160],
    ["M9", 33.160, 63.160],
    ["M9", 33.160, 57.160],
    ["M9", 27.160, 69.160],
    ["M9", 27.160, 63.160],
    ["M9", 27.160, 57.160],
    ["M9", 39.160, 171.160],
    ["M9", 39.160, 165.160],
    ["M9", 39.160, 159.160],
    ["M9", 33.160, 171.160],
    ["M9", 33.160, 165.160],
    ["M9", 33.160, 159.160],
    ["M9", 27.160, 171.160],
    ["M9", 27.160, 165.160],
    ["M9", 27.160, 159.160],
    ["M9", 87.160, 21.160],
    ["M9", 87.160, 15.160],
    ["M9", 87.160, 9.160],
    ["M9", 81.160, 21.160],
    ["M9", 81.160, 15.160],
    ["M9", 81.160, 9.160],
    ["M9", 75.160, 21.160],
    ["M9", 75.160, 15.160],
    ["M9", 75.160, 9.160],
    ["M9", 87.160, 117.160],
    ["M9", 87.160, 111.160],
    ["M9", 81.160, 117.160],
    ["M9", 81.160, 111.160],
    ["M9", 75.160, 117.160],
    ["M9", 75.160, 111.160],
    ["M9", 135.160, 69.160],
    ["M9", 135.160, 63.160],
    ["M9", 135.160, 57.160],
    ["M9", 129.160, 69.160],
    ["M9", 129.160, 63.160],
    ["M9", 129.160, 57.160],
    ["M9", 135.160, 171.160],
    ["M9", 135.160, 165.160],
    ["M9", 135.160, 159.160],
    ["M9", 129.160, 171.160],
    ["M9", 129.160, 165.160],
    ["M9", 129.160, 159.160],
    ["M9", 189.160, 21.160],
    ["M9", 189.160, 15.160],
    ["M9", 189.160, 9.160],
    ["M9", 183.160, 21.160],
    ["M9", 183.160, 15.160],
    ["M9", 183.160, 9.160],
    ["M9", 177.160, 21.160],
    ["M9", 177.160, 15.160],
    ["M9", 177.160, 9.160],
    ["M9", 189.160, 117.160],
    ["M9", 189.160, 111.160],
    ["M9", 183.160, 117.160],
    ["M9", 183.160, 111.160],
    ["M9", 177.160, 117.160],
    ["M9", 177.160, 111.160],
    ["M9", 237.160, 69.160],
    ["M9", 237.160, 63.160],
    ["M9", 237.160, 57.160],
    ["M9", 231.160, 69.160],
    ["M9", 231.160, 63.160],
    ["M9", 231.160, 57.160],
    ["M9", 225.160, 69.160],
    ["M9", 225.160, 63.160],
    ["M9", 225.160, 57.160],
    ["M9", 237.160, 171.160],
    ["M9", 237.160, 165.160],
    ["M9", 237.160, 159.160],
    ["M9", 231.160, 171.160],
    ["M9", 231.160, 165.160],
    ["M9", 231.160, 159.160],
    ["M9", 225.160, 171.160],
    ["M9", 225.160, 165.160],
    ["M9", 225.160, 159.160],
]
