# Bump feed points of the top's grid, written by scripts/bump_sources.py
# from the final layout; do not edit
[power]
sources.VDD = [
    ["M9", 24.937, 19.795],
    ["M9", 24.937, 25.795],
    ["M9", 24.937, 31.795],
    ["M9", 32.080, 19.795],
    ["M9", 32.080, 25.795],
    ["M9", 32.080, 31.795],
    ["M9", 24.937, 119.795],
    ["M9", 24.937, 125.795],
    ["M9", 24.937, 131.795],
    ["M9", 32.080, 119.795],
    ["M9", 32.080, 125.795],
    ["M9", 32.080, 131.795],
    ["M9", 24.937, 219.795],
    ["M9", 24.937, 225.795],
    ["M9", 24.937, 231.795],
    ["M9", 32.080, 219.795],
    ["M9", 32.080, 225.795],
    ["M9", 32.080, 231.795],
    ["M9", 74.938, 69.795],
    ["M9", 74.938, 75.795],
    ["M9", 74.938, 81.795],
    ["M9", 82.081, 69.795],
    ["M9", 82.081, 75.795],
    ["M9", 82.081, 81.795],
    ["M9", 74.938, 169.795],
    ["M9", 74.938, 175.795],
    ["M9", 74.938, 181.795],
    ["M9", 82.081, 169.795],
    ["M9", 82.081, 175.795],
    ["M9", 82.081, 181.795],
    ["M9", 74.938, 269.795],
    ["M9", 74.938, 275.795],
    ["M9", 74.938, 281.795],
    ["M9", 82.081, 269.795],
    ["M9", 82.081, 275.795],
    ["M9", 82.081, 281.795],
    ["M9", 124.939, 19.795],
    ["M9", 124.939, 25.795],
    ["M9", 124.939, 31.795],
    ["M9", 132.082, 19.795],
    ["M9", 132.082, 25.795],
    ["M9", 132.082, 31.795],
    ["M9", 124.939, 119.795],
    ["M9", 124.939, 125.795],
    ["M9", 124.939, 131.795],
    ["M9", 132.082, 119.795],
    ["M9", 132.082, 125.795],
    ["M9", 132.082, 131.795],
    ["M9", 124.939, 219.795],
    ["M9", 124.939, 225.795],
    ["M9", 124.939, 231.795],
    ["M9", 132.082, 219.795],
    ["M9", 132.082, 225.795],
    ["M9", 132.082, 231.795],
    ["M9", 174.940, 69.795],
    ["M9", 174.940, 75.795],
    ["M9", 174.940, 81.795],
    ["M9", 182.083, 69.795],
    ["M9", 182.083, 75.795],
    ["M9", 182.083, 81.795],
    ["M9", 174.940, 169.795],
    ["M9", 174.940, 175.795],
    ["M9", 174.940, 181.795],
    ["M9", 182.083, 169.795],
    ["M9", 182.083, 175.795],
    ["M9", 182.083, 181.795],
    ["M9", 174.940, 269.795],
    ["M9", 174.940, 275.795],
    ["M9", 174.940, 281.795],
    ["M9", 182.083, 269.795],
    ["M9", 182.083, 275.795],
    ["M9", 182.083, 281.795],
    ["M9", 224.941, 19.795],
    ["M9", 224.941, 25.795],
    ["M9", 224.941, 31.795],
    ["M9", 232.084, 19.795],
    ["M9", 232.084, 25.795],
    ["M9", 232.084, 31.795],
    ["M9", 224.941, 119.795],
    ["M9", 224.941, 125.795],
    ["M9", 224.941, 131.795],
    ["M9", 232.084, 119.795],
    ["M9", 232.084, 125.795],
    ["M9", 232.084, 131.795],
    ["M9", 224.941, 219.795],
    ["M9", 224.941, 225.795],
    ["M9", 224.941, 231.795],
    ["M9", 232.084, 219.795],
    ["M9", 232.084, 225.795],
    ["M9", 232.084, 231.795],
    ["M9", 274.942, 69.795],
    ["M9", 274.942, 75.795],
    ["M9", 274.942, 81.795],
    ["M9", 282.085, 69.795],
    ["M9", 282.085, 75.795],
    ["M9", 282.085, 81.795],
    ["M9", 274.942, 169.795],
    ["M9", 274.942, 175.795],
    ["M9", 274.942, 181.795],
    ["M9", 282.085, 169.795],
    ["M9", 282.085, 175.795],
    ["M9", 282.085, 181.795],
    ["M9", 274.942, 269.795],
    ["M9", 274.942, 275.795],
    ["M9", 274.942, 281.795],
    ["M9", 282.085, 269.795],
    ["M9", 282.085, 275.795],
    ["M9", 282.085, 281.795],
    ["M9", 324.943, 19.795],
    ["M9", 324.943, 25.795],
    ["M9", 324.943, 31.795],
    ["M9", 332.086, 19.795],
    ["M9", 332.086, 25.795],
    ["M9", 332.086, 31.795],
    ["M9", 324.943, 119.795],
    ["M9", 324.943, 125.795],
    ["M9", 324.943, 131.795],
    ["M9", 332.086, 119.795],
    ["M9", 332.086, 125.795],
    ["M9", 332.086, 131.795],
    ["M9", 324.943, 219.795],
    ["M9", 324.943, 225.795],
    ["M9", 324.943, 231.795],
    ["M9", 332.086, 219.795],
    ["M9", 332.086, 225.795],
    ["M9", 332.086, 231.795],
    ["M9", 374.944, 69.795],
    ["M9", 374.944, 75.795],
    ["M9", 374.944, 81.795],
    ["M9", 382.087, 69.795],
    ["M9", 382.087, 75.795],
    ["M9", 382.087, 81.795],
    ["M9", 374.944, 169.795],
    ["M9", 374.944, 175.795],
    ["M9", 374.944, 181.795],
    ["M9", 382.087, 169.795],
    ["M9", 382.087, 175.795],
    ["M9", 382.087, 181.795],
    ["M9", 374.944, 269.795],
    ["M9", 374.944, 275.795],
    ["M9", 374.944, 281.795],
    ["M9", 382.087, 269.795],
    ["M9", 382.087, 275.795],
    ["M9", 382.087, 281.795],
    ["M9", 424.945, 19.795],
    ["M9", 424.945, 25.795],
    ["M9", 424.945, 31.795],
    ["M9", 432.088, 19.795],
    ["M9", 432.088, 25.795],
    ["M9", 432.088, 31.795],
    ["M9", 424.945, 119.795],
    ["M9", 424.945, 125.795],
    ["M9", 424.945, 131.795],
    ["M9", 432.088, 119.795],
    ["M9", 432.088, 125.795],
    ["M9", 432.088, 131.795],
    ["M9", 424.945, 219.795],
    ["M9", 424.945, 225.795],
    ["M9", 424.945, 231.795],
    ["M9", 432.088, 219.795],
    ["M9", 432.088, 225.795],
    ["M9", 432.088, 231.795],
    ["M9", 474.946, 69.795],
    ["M9", 474.946, 75.795],
    ["M9", 474.946, 81.795],
    ["M9", 482.089, 69.795],
    ["M9", 482.089, 75.795],
    ["M9", 482.089, 81.795],
    ["M9", 474.946, 169.795],
    ["M9", 474.946, 175.795],
    ["M9", 474.946, 181.795],
    ["M9", 482.089, 169.795],
    ["M9", 482.089, 175.795],
    ["M9", 482.089, 181.795],
    ["M9", 474.946, 269.795],
    ["M9", 474.946, 275.795],
    ["M9", 474.946, 281.795],
    ["M9", 482.089, 269.795],
    ["M9", 482.089, 275.795],
    ["M9", 482.089, 281.795],
    ["M9", 524.947, 19.795],
    ["M9", 524.947, 25.795],
    ["M9", 524.947, 31.795],
    ["M9", 532.090, 19.795],
    ["M9", 532.090, 25.795],
    ["M9", 532.090, 31.795],
    ["M9", 524.947, 119.795],
    ["M9", 524.947, 125.795],
    ["M9", 524.947, 131.795],
    ["M9", 532.090, 119.795],
    ["M9", 532.090, 125.795],
    ["M9", 532.090, 131.795],
    ["M9", 524.947, 219.795],
    ["M9", 524.947, 225.795],
    ["M9", 524.947, 231.795],
    ["M9", 532.090, 219.795],
    ["M9", 532.090, 225.795],
    ["M9", 532.090, 231.795],
    ["M9", 574.948, 69.795],
    ["M9", 574.948, 75.795],
    ["M9", 574.948, 81.795],
    ["M9", 582.091, 69.795],
    ["M9", 582.091, 75.795],
    ["M9", 582.091, 81.795],
    ["M9", 574.948, 169.795],
    ["M9", 574.948, 175.795],
    ["M9", 574.948, 181.795],
    ["M9", 582.091, 169.795],
    ["M9", 582.091, 175.795],
    ["M9", 582.091, 181.795],
    ["M9", 574.948, 269.795],
    ["M9", 574.948, 275.795],
    ["M9", 574.948, 281.795],
    ["M9", 582.091, 269.795],
    ["M9", 582.091, 275.795],
    ["M9", 582.091, 281.795],
]
sources.VSS = [
    ["M9", 21.366, 69.795],
    ["M9", 21.366, 75.795],
    ["M9", 21.366, 81.795],
    ["M9", 28.509, 69.795],
    ["M9", 28.509, 75.795],
    ["M9", 28.509, 81.795],
    ["M9", 21.366, 169.795],
    ["M9", 21.366, 175.795],
    ["M9", 21.366, 181.795],
    ["M9", 28.509, 169.795],
    ["M9", 28.509, 175.795],
    ["M9", 28.509, 181.795],
    ["M9", 21.366, 269.795],
    ["M9", 21.366, 275.795],
    ["M9", 21.366, 281.795],
    ["M9", 28.509, 269.795],
    ["M9", 28.509, 275.795],
    ["M9", 28.509, 281.795],
    ["M9", 71.367, 19.795],
    ["M9", 71.367, 25.795],
    ["M9", 71.367, 31.795],
    ["M9", 78.510, 19.795],
    ["M9", 78.510, 25.795],
    ["M9", 78.510, 31.795],
    ["M9", 71.367, 119.795],
    ["M9", 71.367, 125.795],
    ["M9", 71.367, 131.795],
    ["M9", 78.510, 119.795],
    ["M9", 78.510, 125.795],
    ["M9", 78.510, 131.795],
    ["M9", 71.367, 219.795],
    ["M9", 71.367, 225.795],
    ["M9", 71.367, 231.795],
    ["M9", 78.510, 219.795],
    ["M9", 78.510, 225.795],
    ["M9", 78.510, 231.795],
    ["M9", 121.368, 69.795],
    ["M9", 121.368, 75.795],
    ["M9", 121.368, 81.795],
    ["M9", 128.511, 69.795],
    ["M9", 128.511, 75.795],
    ["M9", 128.511, 81.795],
    ["M9", 121.368, 169.795],
    ["M9", 121.368, 175.795],
    ["M9", 121.368, 181.795],
    ["M9", 128.511, 169.795],
    ["M9", 128.511, 175.795],
    ["M9", 128.511, 181.795],
    ["M9", 121.368, 269.795],
    ["M9", 121.368, 275.795],
    ["M9", 121.368, 281.795],
    ["M9", 128.511, 269.795],
    ["M9", 128.511, 275.795],
    ["M9", 128.511, 281.795],
    ["M9", 171.369, 19.795],
    ["M9", 171.369, 25.795],
    ["M9", 171.369, 31.795],
    ["M9", 178.512, 19.795],
    ["M9", 178.512, 25.795],
    ["M9", 178.512, 31.795],
    ["M9", 171.369, 119.795],
    ["M9", 171.369, 125.795],
    ["M9", 171.369, 131.795],
    ["M9", 178.512, 119.795],
    ["M9", 178.512, 125.795],
    ["M9", 178.512, 131.795],
    ["M9", 171.369, 219.795],
    ["M9", 171.369, 225.795],
    ["M9", 171.369, 231.795],
    ["M9", 178.512, 219.795],
    ["M9", 178.512, 225.795],
    ["M9", 178.512, 231.795],
    ["M9", 221.370, 69.795],
    ["M9", 221.370, 75.795],
    ["M9", 221.370, 81.795],
    ["M9", 228.513, 69.795],
    ["M9", 228.513, 75.795],
    ["M9", 228.513, 81.795],
    ["M9", 221.370, 169.795],
    ["M9", 221.370, 175.795],
    ["M9", 221.370, 181.795],
    ["M9", 228.513, 169.795],
    ["M9", 228.513, 175.795],
    ["M9", 228.513, 181.795],
    ["M9", 221.370, 269.795],
    ["M9", 221.370, 275.795],
    ["M9", 221.370, 281.795],
    ["M9", 228.513, 269.795],
    ["M9", 228.513, 275.795],
    ["M9", 228.513, 281.795],
    ["M9", 271.371, 19.795],
    ["M9", 271.371, 25.795],
    ["M9", 271.371, 31.795],
    ["M9", 278.514, 19.795],
    ["M9", 278.514, 25.795],
    ["M9", 278.514, 31.795],
    ["M9", 271.371, 119.795],
    ["M9", 271.371, 125.795],
    ["M9", 271.371, 131.795],
    ["M9", 278.514, 119.795],
    ["M9", 278.514, 125.795],
    ["M9", 278.514, 131.795],
    ["M9", 271.371, 219.795],
    ["M9", 271.371, 225.795],
    ["M9", 271.371, 231.795],
    ["M9", 278.514, 219.795],
    ["M9", 278.514, 225.795],
    ["M9", 278.514, 231.795],
    ["M9", 321.372, 69.795],
    ["M9", 321.372, 75.795],
    ["M9", 321.372, 81.795],
    ["M9", 328.515, 69.795],
    ["M9", 328.515, 75.795],
    ["M9", 328.515, 81.795],
    ["M9", 321.372, 169.795],
    ["M9", 321.372, 175.795],
    ["M9", 321.372, 181.795],
    ["M9", 328.515, 169.795],
    ["M9", 328.515, 175.795],
    ["M9", 328.515, 181.795],
    ["M9", 321.372, 269.795],
    ["M9", 321.372, 275.795],
    ["M9", 321.372, 281.795],
    ["M9", 328.515, 269.795],
    ["M9", 328.515, 275.795],
    ["M9", 328.515, 281.795],
    ["M9", 371.373, 19.795],
    ["M9", 371.373, 25.795],
    ["M9", 371.373, 31.795],
    ["M9", 378.516, 19.795],
    ["M9", 378.516, 25.795],
    ["M9", 378.516, 31.795],
    ["M9", 371.373, 119.795],
    ["M9", 371.373, 125.795],
    ["M9", 371.373, 131.795],
    ["M9", 378.516, 119.795],
    ["M9", 378.516, 125.795],
    ["M9", 378.516, 131.795],
    ["M9", 371.373, 219.795],
    ["M9", 371.373, 225.795],
    ["M9", 371.373, 231.795],
    ["M9", 378.516, 219.795],
    ["M9", 378.516, 225.795],
    ["M9", 378.516, 231.795],
    ["M9", 421.374, 69.795],
    ["M9", 421.374, 75.795],
    ["M9", 421.374, 81.795],
    ["M9", 428.517, 69.795],
    ["M9", 428.517, 75.795],
    ["M9", 428.517, 81.795],
    ["M9", 421.374, 169.795],
    ["M9", 421.374, 175.795],
    ["M9", 421.374, 181.795],
    ["M9", 428.517, 169.795],
    ["M9", 428.517, 175.795],
    ["M9", 428.517, 181.795],
    ["M9", 421.374, 269.795],
    ["M9", 421.374, 275.795],
    ["M9", 421.374, 281.795],
    ["M9", 428.517, 269.795],
    ["M9", 428.517, 275.795],
    ["M9", 428.517, 281.795],
    ["M9", 471.375, 19.795],
    ["M9", 471.375, 25.795],
    ["M9", 471.375, 31.795],
    ["M9", 478.518, 19.795],
    ["M9", 478.518, 25.795],
    ["M9", 478.518, 31.795],
    ["M9", 471.375, 119.795],
    ["M9", 471.375, 125.795],
    ["M9", 471.375, 131.795],
    ["M9", 478.518, 119.795],
    ["M9", 478.518, 125.795],
    ["M9", 478.518, 131.795],
    ["M9", 471.375, 219.795],
    ["M9", 471.375, 225.795],
    ["M9", 471.375, 231.795],
    ["M9", 478.518, 219.795],
    ["M9", 478.518, 225.795],
    ["M9", 478.518, 231.795],
    ["M9", 521.376, 69.795],
    ["M9", 521.376, 75.795],
    ["M9", 521.376, 81.795],
    ["M9", 528.519, 69.795],
    ["M9", 528.519, 75.795],
    ["M9", 528.519, 81.795],
    ["M9", 521.376, 169.795],
    ["M9", 521.376, 175.795],
    ["M9", 521.376, 181.795],
    ["M9", 528.519, 169.795],
    ["M9", 528.519, 175.795],
    ["M9", 528.519, 181.795],
    ["M9", 521.376, 269.795],
    ["M9", 521.376, 275.795],
    ["M9", 521.376, 281.795],
    ["M9", 528.519, 269.795],
    ["M9", 528.519, 275.795],
    ["M9", 528.519, 281.795],
    ["M9", 571.377, 19.795],
    ["M9", 571.377, 25.795],
    ["M9", 571.377, 31.795],
    ["M9", 578.520, 19.795],
    ["M9", 578.520, 25.795],
    ["M9", 578.520, 31.795],
    ["M9", 571.377, 119.795],
    ["M9", 571.377, 125.795],
    ["M9", 571.377, 131.795],
    ["M9", 578.520, 119.795],
    ["M9", 578.520, 125.795],
    ["M9", 578.520, 131.795],
    ["M9", 571.377, 219.795],
    ["M9", 571.377, 225.795],
    ["M9", 571.377, 231.795],
    ["M9", 578.520, 219.795],
    ["M9", 578.520, 225.795],
    ["M9", 578.520, 231.795],
]
