# Bump feed points of the top's grid, written by scripts/bump_sources.py
# from the final layout; do not edit
[power]
sources.VDD = [
    ["M9", 12.080, 6.080],
    ["M9", 12.080, 12.080],
    ["M9", 12.080, 18.080],
    ["M9", 62.080, 6.080],
    ["M9", 62.080, 12.080],
    ["M9", 62.080, 18.080],
    ["M9", 112.080, 6.080],
    ["M9", 112.080, 12.080],
    ["M9", 112.080, 18.080],
    ["M9", 162.080, 6.080],
    ["M9", 162.080, 12.080],
    ["M9", 162.080, 18.080],
    ["M9", 212.080, 6.080],
    ["M9", 212.080, 12.080],
    ["M9", 212.080, 18.080],
    ["M9", 262.080, 6.080],
    ["M9", 262.080, 12.080],
    ["M9", 262.080, 18.080],
    ["M9", 312.080, 6.080],
    ["M9", 312.080, 12.080],
    ["M9", 312.080, 18.080],
    ["M9", 362.080, 6.080],
    ["M9", 362.080, 12.080],
    ["M9", 362.080, 18.080],
    ["M9", 412.080, 6.080],
    ["M9", 412.080, 12.080],
    ["M9", 412.080, 18.080],
    ["M9", 462.080, 6.080],
    ["M9", 462.080, 12.080],
    ["M9", 462.080, 18.080],
    ["M9", 512.080, 6.080],
    ["M9", 512.080, 12.080],
    ["M9", 512.080, 18.080],
    ["M9", 562.080, 6.080],
    ["M9", 562.080, 12.080],
    ["M9", 562.080, 18.080],
    ["M9", 12.080, 56.080],
    ["M9", 12.080, 62.080],
    ["M9", 12.080, 68.080],
    ["M9", 62.080, 56.080],
    ["M9", 62.080, 62.080],
    ["M9", 62.080, 68.080],
    ["M9", 112.080, 56.080],
    ["M9", 112.080, 62.080],
    ["M9", 112.080, 68.080],
    ["M9", 162.080, 56.080],
    ["M9", 162.080, 62.080],
    ["M9", 162.080, 68.080],
    ["M9", 212.080, 56.080],
    ["M9", 212.080, 62.080],
    ["M9", 212.080, 68.080],
    ["M9", 262.080, 56.080],
    ["M9", 262.080, 62.080],
    ["M9", 262.080, 68.080],
    ["M9", 312.080, 56.080],
    ["M9", 312.080, 62.080],
    ["M9", 312.080, 68.080],
    ["M9", 362.080, 56.080],
    ["M9", 362.080, 62.080],
    ["M9", 362.080, 68.080],
    ["M9", 412.080, 56.080],
    ["M9", 412.080, 62.080],
    ["M9", 412.080, 68.080],
    ["M9", 462.080, 56.080],
    ["M9", 462.080, 62.080],
    ["M9", 462.080, 68.080],
    ["M9", 512.080, 56.080],
    ["M9", 512.080, 62.080],
    ["M9", 512.080, 68.080],
    ["M9", 562.080, 56.080],
    ["M9", 562.080, 62.080],
    ["M9", 562.080, 68.080],
    ["M9", 12.080, 106.080],
    ["M9", 12.080, 112.080],
    ["M9", 12.080, 118.080],
    ["M9", 62.080, 106.080],
    ["M9", 62.080, 112.080],
    ["M9", 62.080, 118.080],
    ["M9", 112.080, 106.080],
    ["M9", 112.080, 112.080],
    ["M9", 112.080, 118.080],
    ["M9", 162.080, 106.080],
    ["M9", 162.080, 112.080],
    ["M9", 162.080, 118.080],
    ["M9", 212.080, 106.080],
    ["M9", 212.080, 112.080],
    ["M9", 212.080, 118.080],
    ["M9", 262.080, 106.080],
    ["M9", 262.080, 112.080],
    ["M9", 262.080, 118.080],
    ["M9", 312.080, 106.080],
    ["M9", 312.080, 112.080],
    ["M9", 312.080, 118.080],
    ["M9", 362.080, 106.080],
    ["M9", 362.080, 112.080],
    ["M9", 362.080, 118.080],
    ["M9", 412.080, 106.080],
    ["M9", 412.080, 112.080],
    ["M9", 412.080, 118.080],
    ["M9", 462.080, 106.080],
    ["M9", 462.080, 112.080],
    ["M9", 462.080, 118.080],
    ["M9", 512.080, 106.080],
    ["M9", 512.080, 112.080],
    ["M9", 512.080, 118.080],
    ["M9", 562.080, 106.080],
    ["M9", 562.080, 112.080],
    ["M9", 562.080, 118.080],
    ["M9", 12.080, 156.080],
    ["M9", 12.080, 162.080],
    ["M9", 12.080, 168.080],
    ["M9", 62.080, 156.080],
    ["M9", 62.080, 162.080],
    ["M9", 62.080, 168.080],
    ["M9", 112.080, 156.080],
    ["M9", 112.080, 162.080],
    ["M9", 112.080, 168.080],
    ["M9", 162.080, 156.080],
    ["M9", 162.080, 162.080],
    ["M9", 162.080, 168.080],
    ["M9", 212.080, 156.080],
    ["M9", 212.080, 162.080],
    ["M9", 212.080, 168.080],
    ["M9", 262.080, 156.080],
    ["M9", 262.080, 162.080],
    ["M9", 262.080, 168.080],
    ["M9", 312.080, 156.080],
    ["M9", 312.080, 162.080],
    ["M9", 312.080, 168.080],
    ["M9", 362.080, 156.080],
    ["M9", 362.080, 162.080],
    ["M9", 362.080, 168.080],
    ["M9", 412.080, 156.080],
    ["M9", 412.080, 162.080],
    ["M9", 412.080, 168.080],
    ["M9", 462.080, 156.080],
    ["M9", 462.080, 162.080],
    ["M9", 462.080, 168.080],
    ["M9", 512.080, 156.080],
    ["M9", 512.080, 162.080],
    ["M9", 512.080, 168.080],
    ["M9", 562.080, 156.080],
    ["M9", 562.080, 162.080],
    ["M9", 562.080, 168.080],
    ["M9", 12.080, 206.080],
    ["M9", 12.080, 212.080],
    ["M9", 12.080, 218.080],
    ["M9", 62.080, 206.080],
    ["M9", 62.080, 212.080],
    ["M9", 62.080, 218.080],
    ["M9", 112.080, 206.080],
    ["M9", 112.080, 212.080],
    ["M9", 112.080, 218.080],
    ["M9", 162.080, 206.080],
    ["M9", 162.080, 212.080],
    ["M9", 162.080, 218.080],
    ["M9", 212.080, 206.080],
    ["M9", 212.080, 212.080],
    ["M9", 212.080, 218.080],
    ["M9", 262.080, 206.080],
    ["M9", 262.080, 212.080],
    ["M9", 262.080, 218.080],
    ["M9", 312.080, 206.080],
    ["M9", 312.080, 212.080],
    ["M9", 312.080, 218.080],
    ["M9", 362.080, 206.080],
    ["M9", 362.080, 212.080],
    ["M9", 362.080, 218.080],
    ["M9", 412.080, 206.080],
    ["M9", 412.080, 212.080],
    ["M9", 412.080, 218.080],
    ["M9", 462.080, 206.080],
    ["M9", 462.080, 212.080],
    ["M9", 462.080, 218.080],
    ["M9", 512.080, 206.080],
    ["M9", 512.080, 212.080],
    ["M9", 512.080, 218.080],
    ["M9", 562.080, 206.080],
    ["M9", 562.080, 212.080],
    ["M9", 562.080, 218.080],
    ["M9", 12.080, 256.080],
    ["M9", 12.080, 262.080],
    ["M9", 12.080, 268.080],
    ["M9", 62.080, 256.080],
    ["M9", 62.080, 262.080],
    ["M9", 62.080, 268.080],
    ["M9", 112.080, 256.080],
    ["M9", 112.080, 262.080],
    ["M9", 112.080, 268.080],
    ["M9", 162.080, 256.080],
    ["M9", 162.080, 262.080],
    ["M9", 162.080, 268.080],
    ["M9", 212.080, 256.080],
    ["M9", 212.080, 262.080],
    ["M9", 212.080, 268.080],
    ["M9", 262.080, 256.080],
    ["M9", 262.080, 262.080],
    ["M9", 262.080, 268.080],
    ["M9", 312.080, 256.080],
    ["M9", 312.080, 262.080],
    ["M9", 312.080, 268.080],
    ["M9", 362.080, 256.080],
    ["M9", 362.080, 262.080],
    ["M9", 362.080, 268.080],
    ["M9", 412.080, 256.080],
    ["M9", 412.080, 262.080],
    ["M9", 412.080, 268.080],
    ["M9", 462.080, 256.080],
    ["M9", 462.080, 262.080],
    ["M9", 462.080, 268.080],
    ["M9", 512.080, 256.080],
    ["M9", 512.080, 262.080],
    ["M9", 512.080, 268.080],
    ["M9", 562.080, 256.080],
    ["M9", 562.080, 262.080],
    ["M9", 562.080, 268.080],
]
sources.VSS = [
    ["M9", 37.080, 31.080],
    ["M9", 37.080, 37.080],
    ["M9", 37.080, 43.080],
    ["M9", 87.080, 31.080],
    ["M9", 87.080, 37.080],
    ["M9", 87.080, 43.080],
    ["M9", 137.080, 31.080],
    ["M9", 137.080, 37.080],
    ["M9", 137.080, 43.080],
    ["M9", 187.080, 31.080],
    ["M9", 187.080, 37.080],
    ["M9", 187.080, 43.080],
    ["M9", 237.080, 31.080],
    ["M9", 237.080, 37.080],
    ["M9", 237.080, 43.080],
    ["M9", 287.080, 31.080],
    ["M9", 287.080, 37.080],
    ["M9", 287.080, 43.080],
    ["M9", 337.080, 31.080],
    ["M9", 337.080, 37.080],
    ["M9", 337.080, 43.080],
    ["M9", 387.080, 31.080],
    ["M9", 387.080, 37.080],
    ["M9", 387.080, 43.080],
    ["M9", 437.080, 31.080],
    ["M9", 437.080, 37.080],
    ["M9", 437.080, 43.080],
    ["M9", 487.080, 31.080],
    ["M9", 487.080, 37.080],
    ["M9", 487.080, 43.080],
    ["M9", 537.080, 31.080],
    ["M9", 537.080, 37.080],
    ["M9", 537.080, 43.080],
    ["M9", 587.080, 31.080],
    ["M9", 587.080, 37.080],
    ["M9", 587.080, 43.080],
    ["M9", 37.080, 81.080],
    ["M9", 37.080, 87.080],
    ["M9", 37.080, 93.080],
    ["M9", 87.080, 81.080],
    ["M9", 87.080, 87.080],
    ["M9", 87.080, 93.080],
    ["M9", 137.080, 81.080],
    ["M9", 137.080, 87.080],
    ["M9", 137.080, 93.080],
    ["M9", 187.080, 81.080],
    ["M9", 187.080, 87.080],
    ["M9", 187.080, 93.080],
    ["M9", 237.080, 81.080],
    ["M9", 237.080, 87.080],
    ["M9", 237.080, 93.080],
    ["M9", 287.080, 81.080],
    ["M9", 287.080, 87.080],
    ["M9", 287.080, 93.080],
    ["M9", 337.080, 81.080],
    ["M9", 337.080, 87.080],
    ["M9", 337.080, 93.080],
    ["M9", 387.080, 81.080],
    ["M9", 387.080, 87.080],
    ["M9", 387.080, 93.080],
    ["M9", 437.080, 81.080],
    ["M9", 437.080, 87.080],
    ["M9", 437.080, 93.080],
    ["M9", 487.080, 81.080],
    ["M9", 487.080, 87.080],
    ["M9", 487.080, 93.080],
    ["M9", 537.080, 81.080],
    ["M9", 537.080, 87.080],
    ["M9", 537.080, 93.080],
    ["M9", 587.080, 81.080],
    ["M9", 587.080, 87.080],
    ["M9", 587.080, 93.080],
    ["M9", 37.080, 131.080],
    ["M9", 37.080, 137.080],
    ["M9", 37.080, 143.080],
    ["M9", 87.080, 131.080],
    ["M9", 87.080, 137.080],
    ["M9", 87.080, 143.080],
    ["M9", 137.080, 131.080],
    ["M9", 137.080, 137.080],
    ["M9", 137.080, 143.080],
    ["M9", 187.080, 131.080],
    ["M9", 187.080, 137.080],
    ["M9", 187.080, 143.080],
    ["M9", 237.080, 131.080],
    ["M9", 237.080, 137.080],
    ["M9", 237.080, 143.080],
    ["M9", 287.080, 131.080],
    ["M9", 287.080, 137.080],
    ["M9", 287.080, 143.080],
    ["M9", 337.080, 131.080],
    ["M9", 337.080, 137.080],
    ["M9", 337.080, 143.080],
    ["M9", 387.080, 131.080],
    ["M9", 387.080, 137.080],
    ["M9", 387.080, 143.080],
    ["M9", 437.080, 131.080],
    ["M9", 437.080, 137.080],
    ["M9", 437.080, 143.080],
    ["M9", 487.080, 131.080],
    ["M9", 487.080, 137.080],
    ["M9", 487.080, 143.080],
    ["M9", 537.080, 131.080],
    ["M9", 537.080, 137.080],
    ["M9", 537.080, 143.080],
    ["M9", 587.080, 131.080],
    ["M9", 587.080, 137.080],
    ["M9", 587.080, 143.080],
    ["M9", 37.080, 181.080],
    ["M9", 37.080, 187.080],
    ["M9", 37.080, 193.080],
    ["M9", 87.080, 181.080],
    ["M9", 87.080, 187.080],
    ["M9", 87.080, 193.080],
    ["M9", 137.080, 181.080],
    ["M9", 137.080, 187.080],
    ["M9", 137.080, 193.080],
    ["M9", 187.080, 181.080],
    ["M9", 187.080, 187.080],
    ["M9", 187.080, 193.080],
    ["M9", 237.080, 181.080],
    ["M9", 237.080, 187.080],
    ["M9", 237.080, 193.080],
    ["M9", 287.080, 181.080],
    ["M9", 287.080, 187.080],
    ["M9", 287.080, 193.080],
    ["M9", 337.080, 181.080],
    ["M9", 337.080, 187.080],
    ["M9", 337.080, 193.080],
    ["M9", 387.080, 181.080],
    ["M9", 387.080, 187.080],
    ["M9", 387.080, 193.080],
    ["M9", 437.080, 181.080],
    ["M9", 437.080, 187.080],
    ["M9", 437.080, 193.080],
    ["M9", 487.080, 181.080],
    ["M9", 487.080, 187.080],
    ["M9", 487.080, 193.080],
    ["M9", 537.080, 181.080],
    ["M9", 537.080, 187.080],
    ["M9", 537.080, 193.080],
    ["M9", 587.080, 181.080],
    ["M9", 587.080, 187.080],
    ["M9", 587.080, 193.080],
    ["M9", 37.080, 231.080],
    ["M9", 37.080, 237.080],
    ["M9", 37.080, 243.080],
    ["M9", 87.080, 231.080],
    ["M9", 87.080, 237.080],
    ["M9", 87.080, 243.080],
    ["M9", 137.080, 231.080],
    ["M9", 137.080, 237.080],
    ["M9", 137.080, 243.080],
    ["M9", 187.080, 231.080],
    ["M9", 187.080, 237.080],
    ["M9", 187.080, 243.080],
    ["M9", 237.080, 231.080],
    ["M9", 237.080, 237.080],
    ["M9", 237.080, 243.080],
    ["M9", 287.080, 231.080],
    ["M9", 287.080, 237.080],
    ["M9", 287.080, 243.080],
    ["M9", 337.080, 231.080],
    ["M9", 337.080, 237.080],
    ["M9", 337.080, 243.080],
    ["M9", 387.080, 231.080],
    ["M9", 387.080, 237.080],
    ["M9", 387.080, 243.080],
    ["M9", 437.080, 231.080],
    ["M9", 437.080, 237.080],
    ["M9", 437.080, 243.080],
    ["M9", 487.080, 231.080],
    ["M9", 487.080, 237.080],
    ["M9", 487.080, 243.080],
    ["M9", 537.080, 231.080],
    ["M9", 537.080, 237.080],
    ["M9", 537.080, 243.080],
    ["M9", 587.080, 231.080],
    ["M9", 587.080, 237.080],
    ["M9", 587.080, 243.080],
    ["M9", 37.080, 281.080],
    ["M9", 37.080, 287.080],
    ["M9", 37.080, 293.080],
    ["M9", 87.080, 281.080],
    ["M9", 87.080, 287.080],
    ["M9", 87.080, 293.080],
    ["M9", 137.080, 281.080],
    ["M9", 137.080, 287.080],
    ["M9", 137.080, 293.080],
    ["M9", 187.080, 281.080],
    ["M9", 187.080, 287.080],
    ["M9", 187.080, 293.080],
    ["M9", 237.080, 281.080],
    ["M9", 237.080, 287.080],
    ["M9", 237.080, 293.080],
    ["M9", 287.080, 281.080],
    ["M9", 287.080, 287.080],
    ["M9", 287.080, 293.080],
    ["M9", 337.080, 281.080],
    ["M9", 337.080, 287.080],
    ["M9", 337.080, 293.080],
    ["M9", 387.080, 281.080],
    ["M9", 387.080, 287.080],
    ["M9", 387.080, 293.080],
    ["M9", 437.080, 281.080],
    ["M9", 437.080, 287.080],
    ["M9", 437.080, 293.080],
    ["M9", 487.080, 281.080],
    ["M9", 487.080, 287.080],
    ["M9", 487.080, 293.080],
    ["M9", 537.080, 281.080],
    ["M9", 537.080, 287.080],
    ["M9", 537.080, 293.080],
    ["M9", 587.080, 281.080],
    ["M9", 587.080, 287.080],
    ["M9", 587.080, 293.080],
]
