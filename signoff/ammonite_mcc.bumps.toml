# Bump feed points of the top's grid, written by scripts/bump_sources.py
# from the final layout; do not edit
[power]
sources.VDD = [
    ["M9", 32.080, 26.080],
    ["M9", 32.080, 32.080],
    ["M9", 32.080, 38.080],
    ["M9", 82.080, 26.080],
    ["M9", 82.080, 32.080],
    ["M9", 82.080, 38.080],
    ["M9", 132.080, 26.080],
    ["M9", 132.080, 32.080],
    ["M9", 132.080, 38.080],
    ["M9", 182.080, 26.080],
    ["M9", 182.080, 32.080],
    ["M9", 182.080, 38.080],
    ["M9", 232.080, 26.080],
    ["M9", 232.080, 32.080],
    ["M9", 232.080, 38.080],
    ["M9", 282.080, 26.080],
    ["M9", 282.080, 32.080],
    ["M9", 282.080, 38.080],
    ["M9", 332.080, 26.080],
    ["M9", 332.080, 32.080],
    ["M9", 332.080, 38.080],
    ["M9", 382.080, 26.080],
    ["M9", 382.080, 32.080],
    ["M9", 382.080, 38.080],
    ["M9", 432.080, 26.080],
    ["M9", 432.080, 32.080],
    ["M9", 432.080, 38.080],
    ["M9", 482.080, 26.080],
    ["M9", 482.080, 32.080],
    ["M9", 482.080, 38.080],
    ["M9", 532.080, 26.080],
    ["M9", 532.080, 32.080],
    ["M9", 532.080, 38.080],
    ["M9", 582.080, 26.080],
    ["M9", 582.080, 32.080],
    ["M9", 582.080, 38.080],
    ["M9", 32.080, 76.080],
    ["M9", 32.080, 82.080],
    ["M9", 32.080, 88.080],
    ["M9", 82.080, 76.080],
    ["M9", 82.080, 82.080],
    ["M9", 82.080, 88.080],
    ["M9", 132.080, 76.080],
    ["M9", 132.080, 82.080],
    ["M9", 132.080, 88.080],
    ["M9", 182.080, 76.080],
    ["M9", 182.080, 82.080],
    ["M9", 182.080, 88.080],
    ["M9", 232.080, 76.080],
    ["M9", 232.080, 82.080],
    ["M9", 232.080, 88.080],
    ["M9", 282.080, 76.080],
    ["M9", 282.080, 82.080],
    ["M9", 282.080, 88.080],
    ["M9", 332.080, 76.080],
    ["M9", 332.080, 82.080],
    ["M9", 332.080, 88.080],
    ["M9", 382.080, 76.080],
    ["M9", 382.080, 82.080],
    ["M9", 382.080, 88.080],
    ["M9", 432.080, 76.080],
    ["M9", 432.080, 82.080],
    ["M9", 432.080, 88.080],
    ["M9", 482.080, 76.080],
    ["M9", 482.080, 82.080],
    ["M9", 482.080, 88.080],
    ["M9", 532.080, 76.080],
    ["M9", 532.080, 82.080],
    ["M9", 532.080, 88.080],
    ["M9", 582.080, 76.080],
    ["M9", 582.080, 82.080],
    ["M9", 582.080, 88.080],
    ["M9", 32.080, 126.080],
    ["M9", 32.080, 132.080],
    ["M9", 32.080, 138.080],
    ["M9", 82.080, 126.080],
    ["M9", 82.080, 132.080],
    ["M9", 82.080, 138.080],
    ["M9", 132.080, 126.080],
    ["M9", 132.080, 132.080],
    ["M9", 132.080, 138.080],
    ["M9", 182.080, 126.080],
    ["M9", 182.080, 132.080],
    ["M9", 182.080, 138.080],
    ["M9", 232.080, 126.080],
    ["M9", 232.080, 132.080],
    ["M9", 232.080, 138.080],
    ["M9", 282.080, 126.080],
    ["M9", 282.080, 132.080],
    ["M9", 282.080, 138.080],
    ["M9", 332.080, 126.080],
    ["M9", 332.080, 132.080],
    ["M9", 332.080, 138.080],
    ["M9", 382.080, 126.080],
    ["M9", 382.080, 132.080],
    ["M9", 382.080, 138.080],
    ["M9", 432.080, 126.080],
    ["M9", 432.080, 132.080],
    ["M9", 432.080, 138.080],
    ["M9", 482.080, 126.080],
    ["M9", 482.080, 132.080],
    ["M9", 482.080, 138.080],
    ["M9", 532.080, 126.080],
    ["M9", 532.080, 132.080],
    ["M9", 532.080, 138.080],
    ["M9", 582.080, 126.080],
    ["M9", 582.080, 132.080],
    ["M9", 582.080, 138.080],
    ["M9", 32.080, 176.080],
    ["M9", 32.080, 182.080],
    ["M9", 32.080, 188.080],
    ["M9", 82.080, 176.080],
    ["M9", 82.080, 182.080],
    ["M9", 82.080, 188.080],
    ["M9", 132.080, 176.080],
    ["M9", 132.080, 182.080],
    ["M9", 132.080, 188.080],
    ["M9", 182.080, 176.080],
    ["M9", 182.080, 182.080],
    ["M9", 182.080, 188.080],
    ["M9", 232.080, 176.080],
    ["M9", 232.080, 182.080],
    ["M9", 232.080, 188.080],
    ["M9", 282.080, 176.080],
    ["M9", 282.080, 182.080],
    ["M9", 282.080, 188.080],
    ["M9", 332.080, 176.080],
    ["M9", 332.080, 182.080],
    ["M9", 332.080, 188.080],
    ["M9", 382.080, 176.080],
    ["M9", 382.080, 182.080],
    ["M9", 382.080, 188.080],
    ["M9", 432.080, 176.080],
    ["M9", 432.080, 182.080],
    ["M9", 432.080, 188.080],
    ["M9", 482.080, 176.080],
    ["M9", 482.080, 182.080],
    ["M9", 482.080, 188.080],
    ["M9", 532.080, 176.080],
    ["M9", 532.080, 182.080],
    ["M9", 532.080, 188.080],
    ["M9", 582.080, 176.080],
    ["M9", 582.080, 182.080],
    ["M9", 582.080, 188.080],
    ["M9", 32.080, 226.080],
    ["M9", 32.080, 232.080],
    ["M9", 32.080, 238.080],
    ["M9", 82.080, 226.080],
    ["M9", 82.080, 232.080],
    ["M9", 82.080, 238.080],
    ["M9", 132.080, 226.080],
    ["M9", 132.080, 232.080],
    ["M9", 132.080, 238.080],
    ["M9", 182.080, 226.080],
    ["M9", 182.080, 232.080],
    ["M9", 182.080, 238.080],
    ["M9", 232.080, 226.080],
    ["M9", 232.080, 232.080],
    ["M9", 232.080, 238.080],
    ["M9", 282.080, 226.080],
    ["M9", 282.080, 232.080],
    ["M9", 282.080, 238.080],
    ["M9", 332.080, 226.080],
    ["M9", 332.080, 232.080],
    ["M9", 332.080, 238.080],
    ["M9", 382.080, 226.080],
    ["M9", 382.080, 232.080],
    ["M9", 382.080, 238.080],
    ["M9", 432.080, 226.080],
    ["M9", 432.080, 232.080],
    ["M9", 432.080, 238.080],
    ["M9", 482.080, 226.080],
    ["M9", 482.080, 232.080],
    ["M9", 482.080, 238.080],
    ["M9", 532.080, 226.080],
    ["M9", 532.080, 232.080],
    ["M9", 532.080, 238.080],
    ["M9", 582.080, 226.080],
    ["M9", 582.080, 232.080],
    ["M9", 582.080, 238.080],
    ["M9", 32.080, 276.080],
    ["M9", 32.080, 282.080],
    ["M9", 32.080, 288.080],
    ["M9", 82.080, 276.080],
    ["M9", 82.080, 282.080],
    ["M9", 82.080, 288.080],
    ["M9", 132.080, 276.080],
    ["M9", 132.080, 282.080],
    ["M9", 132.080, 288.080],
    ["M9", 182.080, 276.080],
    ["M9", 182.080, 282.080],
    ["M9", 182.080, 288.080],
    ["M9", 232.080, 276.080],
    ["M9", 232.080, 282.080],
    ["M9", 232.080, 288.080],
    ["M9", 282.080, 276.080],
    ["M9", 282.080, 282.080],
    ["M9", 282.080, 288.080],
    ["M9", 332.080, 276.080],
    ["M9", 332.080, 282.080],
    ["M9", 332.080, 288.080],
    ["M9", 382.080, 276.080],
    ["M9", 382.080, 282.080],
    ["M9", 382.080, 288.080],
    ["M9", 432.080, 276.080],
    ["M9", 432.080, 282.080],
    ["M9", 432.080, 288.080],
    ["M9", 482.080, 276.080],
    ["M9", 482.080, 282.080],
    ["M9", 482.080, 288.080],
    ["M9", 532.080, 276.080],
    ["M9", 532.080, 282.080],
    ["M9", 532.080, 288.080],
    ["M9", 582.080, 276.080],
    ["M9", 582.080, 282.080],
    ["M9", 582.080, 288.080],
]
sources.VSS = [
    ["M9", 7.080, 1.080],
    ["M9", 7.080, 7.080],
    ["M9", 7.080, 13.080],
    ["M9", 57.080, 1.080],
    ["M9", 57.080, 7.080],
    ["M9", 57.080, 13.080],
    ["M9", 107.080, 1.080],
    ["M9", 107.080, 7.080],
    ["M9", 107.080, 13.080],
    ["M9", 157.080, 1.080],
    ["M9", 157.080, 7.080],
    ["M9", 157.080, 13.080],
    ["M9", 207.080, 1.080],
    ["M9", 207.080, 7.080],
    ["M9", 207.080, 13.080],
    ["M9", 257.080, 1.080],
    ["M9", 257.080, 7.080],
    ["M9", 257.080, 13.080],
    ["M9", 307.080, 1.080],
    ["M9", 307.080, 7.080],
    ["M9", 307.080, 13.080],
    ["M9", 357.080, 1.080],
    ["M9", 357.080, 7.080],
    ["M9", 357.080, 13.080],
    ["M9", 407.080, 1.080],
    ["M9", 407.080, 7.080],
    ["M9", 407.080, 13.080],
    ["M9", 457.080, 1.080],
    ["M9", 457.080, 7.080],
    ["M9", 457.080, 13.080],
    ["M9", 507.080, 1.080],
    ["M9", 507.080, 7.080],
    ["M9", 507.080, 13.080],
    ["M9", 557.080, 1.080],
    ["M9", 557.080, 7.080],
    ["M9", 557.080, 13.080],
    ["M9", 7.080, 51.080],
    ["M9", 7.080, 57.080],
    ["M9", 7.080, 63.080],
    ["M9", 57.080, 51.080],
    ["M9", 57.080, 57.080],
    ["M9", 57.080, 63.080],
    ["M9", 107.080, 51.080],
    ["M9", 107.080, 57.080],
    ["M9", 107.080, 63.080],
    ["M9", 157.080, 51.080],
    ["M9", 157.080, 57.080],
    ["M9", 157.080, 63.080],
    ["M9", 207.080, 51.080],
    ["M9", 207.080, 57.080],
    ["M9", 207.080, 63.080],
    ["M9", 257.080, 51.080],
    ["M9", 257.080, 57.080],
    ["M9", 257.080, 63.080],
    ["M9", 307.080, 51.080],
    ["M9", 307.080, 57.080],
    ["M9", 307.080, 63.080],
    ["M9", 357.080, 51.080],
    ["M9", 357.080, 57.080],
    ["M9", 357.080, 63.080],
    ["M9", 407.080, 51.080],
    ["M9", 407.080, 57.080],
    ["M9", 407.080, 63.080],
    ["M9", 457.080, 51.080],
    ["M9", 457.080, 57.080],
    ["M9", 457.080, 63.080],
    ["M9", 507.080, 51.080],
    ["M9", 507.080, 57.080],
    ["M9", 507.080, 63.080],
    ["M9", 557.080, 51.080],
    ["M9", 557.080, 57.080],
    ["M9", 557.080, 63.080],
    ["M9", 7.080, 101.080],
    ["M9", 7.080, 107.080],
    ["M9", 7.080, 113.080],
    ["M9", 57.080, 101.080],
    ["M9", 57.080, 107.080],
    ["M9", 57.080, 113.080],
    ["M9", 107.080, 101.080],
    ["M9", 107.080, 107.080],
    ["M9", 107.080, 113.080],
    ["M9", 157.080, 101.080],
    ["M9", 157.080, 107.080],
    ["M9", 157.080, 113.080],
    ["M9", 207.080, 101.080],
    ["M9", 207.080, 107.080],
    ["M9", 207.080, 113.080],
    ["M9", 257.080, 101.080],
    ["M9", 257.080, 107.080],
    ["M9", 257.080, 113.080],
    ["M9", 307.080, 101.080],
    ["M9", 307.080, 107.080],
    ["M9", 307.080, 113.080],
    ["M9", 357.080, 101.080],
    ["M9", 357.080, 107.080],
    ["M9", 357.080, 113.080],
    ["M9", 407.080, 101.080],
    ["M9", 407.080, 107.080],
    ["M9", 407.080, 113.080],
    ["M9", 457.080, 101.080],
    ["M9", 457.080, 107.080],
    ["M9", 457.080, 113.080],
    ["M9", 507.080, 101.080],
    ["M9", 507.080, 107.080],
    ["M9", 507.080, 113.080],
    ["M9", 557.080, 101.080],
    ["M9", 557.080, 107.080],
    ["M9", 557.080, 113.080],
    ["M9", 7.080, 151.080],
    ["M9", 7.080, 157.080],
    ["M9", 7.080, 163.080],
    ["M9", 57.080, 151.080],
    ["M9", 57.080, 157.080],
    ["M9", 57.080, 163.080],
    ["M9", 107.080, 151.080],
    ["M9", 107.080, 157.080],
    ["M9", 107.080, 163.080],
    ["M9", 157.080, 151.080],
    ["M9", 157.080, 157.080],
    ["M9", 157.080, 163.080],
    ["M9", 207.080, 151.080],
    ["M9", 207.080, 157.080],
    ["M9", 207.080, 163.080],
    ["M9", 257.080, 151.080],
    ["M9", 257.080, 157.080],
    ["M9", 257.080, 163.080],
    ["M9", 307.080, 151.080],
    ["M9", 307.080, 157.080],
    ["M9", 307.080, 163.080],
    ["M9", 357.080, 151.080],
    ["M9", 357.080, 157.080],
    ["M9", 357.080, 163.080],
    ["M9", 407.080, 151.080],
    ["M9", 407.080, 157.080],
    ["M9", 407.080, 163.080],
    ["M9", 457.080, 151.080],
    ["M9", 457.080, 157.080],
    ["M9", 457.080, 163.080],
    ["M9", 507.080, 151.080],
    ["M9", 507.080, 157.080],
    ["M9", 507.080, 163.080],
    ["M9", 557.080, 151.080],
    ["M9", 557.080, 157.080],
    ["M9", 557.080, 163.080],
    ["M9", 7.080, 201.080],
    ["M9", 7.080, 207.080],
    ["M9", 7.080, 213.080],
    ["M9", 57.080, 201.080],
    ["M9", 57.080, 207.080],
    ["M9", 57.080, 213.080],
    ["M9", 107.080, 201.080],
    ["M9", 107.080, 207.080],
    ["M9", 107.080, 213.080],
    ["M9", 157.080, 201.080],
    ["M9", 157.080, 207.080],
    ["M9", 157.080, 213.080],
    ["M9", 207.080, 201.080],
    ["M9", 207.080, 207.080],
    ["M9", 207.080, 213.080],
    ["M9", 257.080, 201.080],
    ["M9", 257.080, 207.080],
    ["M9", 257.080, 213.080],
    ["M9", 307.080, 201.080],
    ["M9", 307.080, 207.080],
    ["M9", 307.080, 213.080],
    ["M9", 357.080, 201.080],
    ["M9", 357.080, 207.080],
    ["M9", 357.080, 213.080],
    ["M9", 407.080, 201.080],
    ["M9", 407.080, 207.080],
    ["M9", 407.080, 213.080],
    ["M9", 457.080, 201.080],
    ["M9", 457.080, 207.080],
    ["M9", 457.080, 213.080],
    ["M9", 507.080, 201.080],
    ["M9", 507.080, 207.080],
    ["M9", 507.080, 213.080],
    ["M9", 557.080, 201.080],
    ["M9", 557.080, 207.080],
    ["M9", 557.080, 213.080],
    ["M9", 7.080, 251.080],
    ["M9", 7.080, 257.080],
    ["M9", 7.080, 263.080],
    ["M9", 57.080, 251.080],
    ["M9", 57.080, 257.080],
    ["M9", 57.080, 263.080],
    ["M9", 107.080, 251.080],
    ["M9", 107.080, 257.080],
    ["M9", 107.080, 263.080],
    ["M9", 157.080, 251.080],
    ["M9", 157.080, 257.080],
    ["M9", 157.080, 263.080],
    ["M9", 207.080, 251.080],
    ["M9", 207.080, 257.080],
    ["M9", 207.080, 263.080],
    ["M9", 257.080, 251.080],
    ["M9", 257.080, 257.080],
    ["M9", 257.080, 263.080],
    ["M9", 307.080, 251.080],
    ["M9", 307.080, 257.080],
    ["M9", 307.080, 263.080],
    ["M9", 357.080, 251.080],
    ["M9", 357.080, 257.080],
    ["M9", 357.080, 263.080],
    ["M9", 407.080, 251.080],
    ["M9", 407.080, 257.080],
    ["M9", 407.080, 263.080],
    ["M9", 457.080, 251.080],
    ["M9", 457.080, 257.080],
    ["M9", 457.080, 263.080],
    ["M9", 507.080, 251.080],
    ["M9", 507.080, 257.080],
    ["M9", 507.080, 263.080],
    ["M9", 557.080, 251.080],
    ["M9", 557.080, 257.080],
    ["M9", 557.080, 263.080],
]
