# Bump feed points of the top's grid, written by scripts/bump_sources.py
# from the final layout; do not edit
[power]
sources.VDD = [
    ["M9", 39.223, 33.223],
    ["M9", 39.223, 39.223],
    ["M9", 39.223, 45.223],
    ["M9", 89.224, 33.223],
    ["M9", 89.224, 39.223],
    ["M9", 89.224, 45.223],
    ["M9", 139.225, 33.223],
    ["M9", 139.225, 39.223],
    ["M9", 139.225, 45.223],
    ["M9", 189.226, 33.223],
    ["M9", 189.226, 39.223],
    ["M9", 189.226, 45.223],
    ["M9", 239.227, 33.223],
    ["M9", 239.227, 39.223],
    ["M9", 239.227, 45.223],
    ["M9", 289.228, 33.223],
    ["M9", 289.228, 39.223],
    ["M9", 289.228, 45.223],
    ["M9", 339.229, 33.223],
    ["M9", 339.229, 39.223],
    ["M9", 339.229, 45.223],
    ["M9", 389.230, 33.223],
    ["M9", 389.230, 39.223],
    ["M9", 389.230, 45.223],
    ["M9", 439.231, 33.223],
    ["M9", 439.231, 39.223],
    ["M9", 439.231, 45.223],
    ["M9", 489.232, 33.223],
    ["M9", 489.232, 39.223],
    ["M9", 489.232, 45.223],
    ["M9", 539.233, 33.223],
    ["M9", 539.233, 39.223],
    ["M9", 539.233, 45.223],
    ["M9", 589.234, 33.223],
    ["M9", 589.234, 39.223],
    ["M9", 589.234, 45.223],
    ["M9", 39.223, 83.224],
    ["M9", 39.223, 89.224],
    ["M9", 39.223, 95.224],
    ["M9", 89.224, 83.224],
    ["M9", 89.224, 89.224],
    ["M9", 89.224, 95.224],
    ["M9", 139.225, 83.224],
    ["M9", 139.225, 89.224],
    ["M9", 139.225, 95.224],
    ["M9", 189.226, 83.224],
    ["M9", 189.226, 89.224],
    ["M9", 189.226, 95.224],
    ["M9", 239.227, 83.224],
    ["M9", 239.227, 89.224],
    ["M9", 239.227, 95.224],
    ["M9", 289.228, 83.224],
    ["M9", 289.228, 89.224],
    ["M9", 289.228, 95.224],
    ["M9", 339.229, 83.224],
    ["M9", 339.229, 89.224],
    ["M9", 339.229, 95.224],
    ["M9", 389.230, 83.224],
    ["M9", 389.230, 89.224],
    ["M9", 389.230, 95.224],
    ["M9", 439.231, 83.224],
    ["M9", 439.231, 89.224],
    ["M9", 439.231, 95.224],
    ["M9", 489.232, 83.224],
    ["M9", 489.232, 89.224],
    ["M9", 489.232, 95.224],
    ["M9", 539.233, 83.224],
    ["M9", 539.233, 89.224],
    ["M9", 539.233, 95.224],
    ["M9", 589.234, 83.224],
    ["M9", 589.234, 89.224],
    ["M9", 589.234, 95.224],
    ["M9", 39.223, 133.225],
    ["M9", 39.223, 139.225],
    ["M9", 39.223, 145.225],
    ["M9", 89.224, 133.225],
    ["M9", 89.224, 139.225],
    ["M9", 89.224, 145.225],
    ["M9", 139.225, 133.225],
    ["M9", 139.225, 139.225],
    ["M9", 139.225, 145.225],
    ["M9", 189.226, 133.225],
    ["M9", 189.226, 139.225],
    ["M9", 189.226, 145.225],
    ["M9", 239.227, 133.225],
    ["M9", 239.227, 139.225],
    ["M9", 239.227, 145.225],
    ["M9", 289.228, 133.225],
    ["M9", 289.228, 139.225],
    ["M9", 289.228, 145.225],
    ["M9", 339.229, 133.225],
    ["M9", 339.229, 139.225],
    ["M9", 339.229, 145.225],
    ["M9", 389.230, 133.225],
    ["M9", 389.230, 139.225],
    ["M9", 389.230, 145.225],
    ["M9", 439.231, 133.225],
    ["M9", 439.231, 139.225],
    ["M9", 439.231, 145.225],
    ["M9", 489.232, 133.225],
    ["M9", 489.232, 139.225],
    ["M9", 489.232, 145.225],
    ["M9", 539.233, 133.225],
    ["M9", 539.233, 139.225],
    ["M9", 539.233, 145.225],
    ["M9", 589.234, 133.225],
    ["M9", 589.234, 139.225],
    ["M9", 589.234, 145.225],
    ["M9", 39.223, 183.226],
    ["M9", 39.223, 189.226],
    ["M9", 39.223, 195.226],
    ["M9", 89.224, 183.226],
    ["M9", 89.224, 189.226],
    ["M9", 89.224, 195.226],
    ["M9", 139.225, 183.226],
    ["M9", 139.225, 189.226],
    ["M9", 139.225, 195.226],
    ["M9", 189.226, 183.226],
    ["M9", 189.226, 189.226],
    ["M9", 189.226, 195.226],
    ["M9", 239.227, 183.226],
    ["M9", 239.227, 189.226],
    ["M9", 239.227, 195.226],
    ["M9", 289.228, 183.226],
    ["M9", 289.228, 189.226],
    ["M9", 289.228, 195.226],
    ["M9", 339.229, 183.226],
    ["M9", 339.229, 189.226],
    ["M9", 339.229, 195.226],
    ["M9", 389.230, 183.226],
    ["M9", 389.230, 189.226],
    ["M9", 389.230, 195.226],
    ["M9", 439.231, 183.226],
    ["M9", 439.231, 189.226],
    ["M9", 439.231, 195.226],
    ["M9", 489.232, 183.226],
    ["M9", 489.232, 189.226],
    ["M9", 489.232, 195.226],
    ["M9", 539.233, 183.226],
    ["M9", 539.233, 189.226],
    ["M9", 539.233, 195.226],
    ["M9", 589.234, 183.226],
    ["M9", 589.234, 189.226],
    ["M9", 589.234, 195.226],
    ["M9", 39.223, 233.227],
    ["M9", 39.223, 239.227],
    ["M9", 39.223, 245.227],
    ["M9", 89.224, 233.227],
    ["M9", 89.224, 239.227],
    ["M9", 89.224, 245.227],
    ["M9", 139.225, 233.227],
    ["M9", 139.225, 239.227],
    ["M9", 139.225, 245.227],
    ["M9", 189.226, 233.227],
    ["M9", 189.226, 239.227],
    ["M9", 189.226, 245.227],
    ["M9", 239.227, 233.227],
    ["M9", 239.227, 239.227],
    ["M9", 239.227, 245.227],
    ["M9", 289.228, 233.227],
    ["M9", 289.228, 239.227],
    ["M9", 289.228, 245.227],
    ["M9", 339.229, 233.227],
    ["M9", 339.229, 239.227],
    ["M9", 339.229, 245.227],
    ["M9", 389.230, 233.227],
    ["M9", 389.230, 239.227],
    ["M9", 389.230, 245.227],
    ["M9", 439.231, 233.227],
    ["M9", 439.231, 239.227],
    ["M9", 439.231, 245.227],
    ["M9", 489.232, 233.227],
    ["M9", 489.232, 239.227],
    ["M9", 489.232, 245.227],
    ["M9", 539.233, 233.227],
    ["M9", 539.233, 239.227],
    ["M9", 539.233, 245.227],
    ["M9", 589.234, 233.227],
    ["M9", 589.234, 239.227],
    ["M9", 589.234, 245.227],
    ["M9", 39.223, 283.228],
    ["M9", 39.223, 289.228],
    ["M9", 39.223, 295.228],
    ["M9", 89.224, 283.228],
    ["M9", 89.224, 289.228],
    ["M9", 89.224, 295.228],
    ["M9", 139.225, 283.228],
    ["M9", 139.225, 289.228],
    ["M9", 139.225, 295.228],
    ["M9", 189.226, 283.228],
    ["M9", 189.226, 289.228],
    ["M9", 189.226, 295.228],
    ["M9", 239.227, 283.228],
    ["M9", 239.227, 289.228],
    ["M9", 239.227, 295.228],
    ["M9", 289.228, 283.228],
    ["M9", 289.228, 289.228],
    ["M9", 289.228, 295.228],
    ["M9", 339.229, 283.228],
    ["M9", 339.229, 289.228],
    ["M9", 339.229, 295.228],
    ["M9", 389.230, 283.228],
    ["M9", 389.230, 289.228],
    ["M9", 389.230, 295.228],
    ["M9", 439.231, 283.228],
    ["M9", 439.231, 289.228],
    ["M9", 439.231, 295.228],
    ["M9", 489.232, 283.228],
    ["M9", 489.232, 289.228],
    ["M9", 489.232, 295.228],
    ["M9", 539.233, 283.228],
    ["M9", 539.233, 289.228],
    ["M9", 539.233, 295.228],
    ["M9", 589.234, 283.228],
    ["M9", 589.234, 289.228],
    ["M9", 589.234, 295.228],
]
sources.VSS = [
    ["M9", 14.223, 8.223],
    ["M9", 14.223, 14.223],
    ["M9", 14.223, 20.223],
    ["M9", 64.224, 8.223],
    ["M9", 64.224, 14.223],
    ["M9", 64.224, 20.223],
    ["M9", 114.225, 8.223],
    ["M9", 114.225, 14.223],
    ["M9", 114.225, 20.223],
    ["M9", 164.226, 8.223],
    ["M9", 164.226, 14.223],
    ["M9", 164.226, 20.223],
    ["M9", 214.227, 8.223],
    ["M9", 214.227, 14.223],
    ["M9", 214.227, 20.223],
    ["M9", 264.228, 8.223],
    ["M9", 264.228, 14.223],
    ["M9", 264.228, 20.223],
    ["M9", 314.229, 8.223],
    ["M9", 314.229, 14.223],
    ["M9", 314.229, 20.223],
    ["M9", 364.230, 8.223],
    ["M9", 364.230, 14.223],
    ["M9", 364.230, 20.223],
    ["M9", 414.231, 8.223],
    ["M9", 414.231, 14.223],
    ["M9", 414.231, 20.223],
    ["M9", 464.232, 8.223],
    ["M9", 464.232, 14.223],
    ["M9", 464.232, 20.223],
    ["M9", 514.233, 8.223],
    ["M9", 514.233, 14.223],
    ["M9", 514.233, 20.223],
    ["M9", 564.234, 8.223],
    ["M9", 564.234, 14.223],
    ["M9", 564.234, 20.223],
    ["M9", 14.223, 58.224],
    ["M9", 14.223, 64.224],
    ["M9", 14.223, 70.224],
    ["M9", 64.224, 58.224],
    ["M9", 64.224, 64.224],
    ["M9", 64.224, 70.224],
    ["M9", 114.225, 58.224],
    ["M9", 114.225, 64.224],
    ["M9", 114.225, 70.224],
    ["M9", 164.226, 58.224],
    ["M9", 164.226, 64.224],
    ["M9", 164.226, 70.224],
    ["M9", 214.227, 58.224],
    ["M9", 214.227, 64.224],
    ["M9", 214.227, 70.224],
    ["M9", 264.228, 58.224],
    ["M9", 264.228, 64.224],
    ["M9", 264.228, 70.224],
    ["M9", 314.229, 58.224],
    ["M9", 314.229, 64.224],
    ["M9", 314.229, 70.224],
    ["M9", 364.230, 58.224],
    ["M9", 364.230, 64.224],
    ["M9", 364.230, 70.224],
    ["M9", 414.231, 58.224],
    ["M9", 414.231, 64.224],
    ["M9", 414.231, 70.224],
    ["M9", 464.232, 58.224],
    ["M9", 464.232, 64.224],
    ["M9", 464.232, 70.224],
    ["M9", 514.233, 58.224],
    ["M9", 514.233, 64.224],
    ["M9", 514.233, 70.224],
    ["M9", 564.234, 58.224],
    ["M9", 564.234, 64.224],
    ["M9", 564.234, 70.224],
    ["M9", 14.223, 108.225],
    ["M9", 14.223, 114.225],
    ["M9", 14.223, 120.225],
    ["M9", 64.224, 108.225],
    ["M9", 64.224, 114.225],
    ["M9", 64.224, 120.225],
    ["M9", 114.225, 108.225],
    ["M9", 114.225, 114.225],
    ["M9", 114.225, 120.225],
    ["M9", 164.226, 108.225],
    ["M9", 164.226, 114.225],
    ["M9", 164.226, 120.225],
    ["M9", 214.227, 108.225],
    ["M9", 214.227, 114.225],
    ["M9", 214.227, 120.225],
    ["M9", 264.228, 108.225],
    ["M9", 264.228, 114.225],
    ["M9", 264.228, 120.225],
    ["M9", 314.229, 108.225],
    ["M9", 314.229, 114.225],
    ["M9", 314.229, 120.225],
    ["M9", 364.230, 108.225],
    ["M9", 364.230, 114.225],
    ["M9", 364.230, 120.225],
    ["M9", 414.231, 108.225],
    ["M9", 414.231, 114.225],
    ["M9", 414.231, 120.225],
    ["M9", 464.232, 108.225],
    ["M9", 464.232, 114.225],
    ["M9", 464.232, 120.225],
    ["M9", 514.233, 108.225],
    ["M9", 514.233, 114.225],
    ["M9", 514.233, 120.225],
    ["M9", 564.234, 108.225],
    ["M9", 564.234, 114.225],
    ["M9", 564.234, 120.225],
    ["M9", 14.223, 158.226],
    ["M9", 14.223, 164.226],
    ["M9", 14.223, 170.226],
    ["M9", 64.224, 158.226],
    ["M9", 64.224, 164.226],
    ["M9", 64.224, 170.226],
    ["M9", 114.225, 158.226],
    ["M9", 114.225, 164.226],
    ["M9", 114.225, 170.226],
    ["M9", 164.226, 158.226],
    ["M9", 164.226, 164.226],
    ["M9", 164.226, 170.226],
    ["M9", 214.227, 158.226],
    ["M9", 214.227, 164.226],
    ["M9", 214.227, 170.226],
    ["M9", 264.228, 158.226],
    ["M9", 264.228, 164.226],
    ["M9", 264.228, 170.226],
    ["M9", 314.229, 158.226],
    ["M9", 314.229, 164.226],
    ["M9", 314.229, 170.226],
    ["M9", 364.230, 158.226],
    ["M9", 364.230, 164.226],
    ["M9", 364.230, 170.226],
    ["M9", 414.231, 158.226],
    ["M9", 414.231, 164.226],
    ["M9", 414.231, 170.226],
    ["M9", 464.232, 158.226],
    ["M9", 464.232, 164.226],
    ["M9", 464.232, 170.226],
    ["M9", 514.233, 158.226],
    ["M9", 514.233, 164.226],
    ["M9", 514.233, 170.226],
    ["M9", 564.234, 158.226],
    ["M9", 564.234, 164.226],
    ["M9", 564.234, 170.226],
    ["M9", 14.223, 208.227],
    ["M9", 14.223, 214.227],
    ["M9", 14.223, 220.227],
    ["M9", 64.224, 208.227],
    ["M9", 64.224, 214.227],
    ["M9", 64.224, 220.227],
    ["M9", 114.225, 208.227],
    ["M9", 114.225, 214.227],
    ["M9", 114.225, 220.227],
    ["M9", 164.226, 208.227],
    ["M9", 164.226, 214.227],
    ["M9", 164.226, 220.227],
    ["M9", 214.227, 208.227],
    ["M9", 214.227, 214.227],
    ["M9", 214.227, 220.227],
    ["M9", 264.228, 208.227],
    ["M9", 264.228, 214.227],
    ["M9", 264.228, 220.227],
    ["M9", 314.229, 208.227],
    ["M9", 314.229, 214.227],
    ["M9", 314.229, 220.227],
    ["M9", 364.230, 208.227],
    ["M9", 364.230, 214.227],
    ["M9", 364.230, 220.227],
    ["M9", 414.231, 208.227],
    ["M9", 414.231, 214.227],
    ["M9", 414.231, 220.227],
    ["M9", 464.232, 208.227],
    ["M9", 464.232, 214.227],
    ["M9", 464.232, 220.227],
    ["M9", 514.233, 208.227],
    ["M9", 514.233, 214.227],
    ["M9", 514.233, 220.227],
    ["M9", 564.234, 208.227],
    ["M9", 564.234, 214.227],
    ["M9", 564.234, 220.227],
    ["M9", 14.223, 258.228],
    ["M9", 14.223, 264.228],
    ["M9", 14.223, 270.228],
    ["M9", 64.224, 258.228],
    ["M9", 64.224, 264.228],
    ["M9", 64.224, 270.228],
    ["M9", 114.225, 258.228],
    ["M9", 114.225, 264.228],
    ["M9", 114.225, 270.228],
    ["M9", 164.226, 258.228],
    ["M9", 164.226, 264.228],
    ["M9", 164.226, 270.228],
    ["M9", 214.227, 258.228],
    ["M9", 214.227, 264.228],
    ["M9", 214.227, 270.228],
    ["M9", 264.228, 258.228],
    ["M9", 264.228, 264.228],
    ["M9", 264.228, 270.228],
    ["M9", 314.229, 258.228],
    ["M9", 314.229, 264.228],
    ["M9", 314.229, 270.228],
    ["M9", 364.230, 258.228],
    ["M9", 364.230, 264.228],
    ["M9", 364.230, 270.228],
    ["M9", 414.231, 258.228],
    ["M9", 414.231, 264.228],
    ["M9", 414.231, 270.228],
    ["M9", 464.232, 258.228],
    ["M9", 464.232, 264.228],
    ["M9", 464.232, 270.228],
    ["M9", 514.233, 258.228],
    ["M9", 514.233, 264.228],
    ["M9", 514.233, 270.228],
    ["M9", 564.234, 258.228],
    ["M9", 564.234, 264.228],
    ["M9", 564.234, 270.228],
]
