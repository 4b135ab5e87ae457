# Supply bumps of pcf_top on its M9 straps, written by flow/pcf_top/bumps.tcl
[power]
sources.VDD = [
  ["M9", 10.330, 19.000],
  ["M9", 10.330, 25.000],
  ["M9", 10.330, 31.000],
  ["M9", 60.330, 19.000],
  ["M9", 60.330, 25.000],
  ["M9", 60.330, 31.000],
  ["M9", 110.330, 19.000],
  ["M9", 110.330, 25.000],
  ["M9", 110.330, 31.000],
  ["M9", 160.330, 19.000],
  ["M9", 160.330, 25.000],
  ["M9", 160.330, 31.000],
  ["M9", 210.330, 19.000],
  ["M9", 210.330, 25.000],
  ["M9", 210.330, 31.000],
  ["M9", 260.330, 19.000],
  ["M9", 260.330, 25.000],
  ["M9", 260.330, 31.000],
  ["M9", 310.330, 19.000],
  ["M9", 310.330, 25.000],
  ["M9", 310.330, 31.000],
  ["M9", 360.330, 19.000],
  ["M9", 360.330, 25.000],
  ["M9", 360.330, 31.000],
  ["M9", 410.330, 19.000],
  ["M9", 410.330, 25.000],
  ["M9", 410.330, 31.000],
  ["M9", 460.330, 19.000],
  ["M9", 460.330, 25.000],
  ["M9", 460.330, 31.000],
  ["M9", 510.330, 19.000],
  ["M9", 510.330, 25.000],
  ["M9", 510.330, 31.000],
  ["M9", 560.330, 19.000],
  ["M9", 560.330, 25.000],
  ["M9", 560.330, 31.000],
  ["M9", 610.330, 19.000],
  ["M9", 610.330, 25.000],
  ["M9", 610.330, 31.000],
  ["M9", 660.330, 19.000],
  ["M9", 660.330, 25.000],
  ["M9", 660.330, 31.000],
  ["M9", 710.330, 19.000],
  ["M9", 710.330, 25.000],
  ["M9", 710.330, 31.000],
  ["M9", 10.330, 69.000],
  ["M9", 10.330, 75.000],
  ["M9", 10.330, 81.000],
  ["M9", 60.330, 69.000],
  ["M9", 60.330, 75.000],
  ["M9", 60.330, 81.000],
  ["M9", 110.330, 69.000],
  ["M9", 110.330, 75.000],
  ["M9", 110.330, 81.000],
  ["M9", 160.330, 69.000],
  ["M9", 160.330, 75.000],
  ["M9", 160.330, 81.000],
  ["M9", 210.330, 69.000],
  ["M9", 210.330, 75.000],
  ["M9", 210.330, 81.000],
  ["M9", 260.330, 69.000],
  ["M9", 260.330, 75.000],
  ["M9", 260.330, 81.000],
  ["M9", 310.330, 69.000],
  ["M9", 310.330, 75.000],
  ["M9", 310.330, 81.000],
  ["M9", 360.330, 69.000],
  ["M9", 360.330, 75.000],
  ["M9", 360.330, 81.000],
  ["M9", 410.330, 69.000],
  ["M9", 410.330, 75.000],
  ["M9", 410.330, 81.000],
  ["M9", 460.330, 69.000],
  ["M9", 460.330, 75.000],
  ["M9", 460.330, 81.000],
  ["M9", 510.330, 69.000],
  ["M9", 510.330, 75.000],
  ["M9", 510.330, 81.000],
  ["M9", 560.330, 69.000],
  ["M9", 560.330, 75.000],
  ["M9", 560.330, 81.000],
  ["M9", 610.330, 69.000],
  ["M9", 610.330, 75.000],
  ["M9", 610.330, 81.000],
  ["M9", 660.330, 69.000],
  ["M9", 660.330, 75.000],
  ["M9", 660.330, 81.000],
  ["M9", 710.330, 69.000],
  ["M9", 710.330, 75.000],
  ["M9", 710.330, 81.000],
  ["M9", 10.330, 119.000],
  ["M9", 10.330, 125.000],
  ["M9", 10.330, 131.000],
  ["M9", 60.330, 119.000],
  ["M9", 60.330, 125.000],
  ["M9", 60.330, 131.000],
  ["M9", 110.330, 119.000],
  ["M9", 110.330, 125.000],
  ["M9", 110.330, 131.000],
  ["M9", 160.330, 119.000],
  ["M9", 160.330, 125.000],
  ["M9", 160.330, 131.000],
  ["M9", 210.330, 119.000],
  ["M9", 210.330, 125.000],
  ["M9", 210.330, 131.000],
  ["M9", 260.330, 119.000],
  ["M9", 260.330, 125.000],
  ["M9", 260.330, 131.000],
  ["M9", 310.330, 119.000],
  ["M9", 310.330, 125.000],
  ["M9", 310.330, 131.000],
  ["M9", 360.330, 119.000],
  ["M9", 360.330, 125.000],
  ["M9", 360.330, 131.000],
  ["M9", 410.330, 119.000],
  ["M9", 410.330, 125.000],
  ["M9", 410.330, 131.000],
  ["M9", 460.330, 119.000],
  ["M9", 460.330, 125.000],
  ["M9", 460.330, 131.000],
  ["M9", 510.330, 119.000],
  ["M9", 510.330, 125.000],
  ["M9", 510.330, 131.000],
  ["M9", 560.330, 119.000],
  ["M9", 560.330, 125.000],
  ["M9", 560.330, 131.000],
  ["M9", 610.330, 119.000],
  ["M9", 610.330, 125.000],
  ["M9", 610.330, 131.000],
  ["M9", 660.330, 119.000],
  ["M9", 660.330, 125.000],
  ["M9", 660.330, 131.000],
  ["M9", 710.330, 119.000],
  ["M9", 710.330, 125.000],
  ["M9", 710.330, 131.000],
  ["M9", 10.330, 169.000],
  ["M9", 10.330, 175.000],
  ["M9", 10.330, 181.000],
  ["M9", 60.330, 169.000],
  ["M9", 60.330, 175.000],
  ["M9", 60.330, 181.000],
  ["M9", 110.330, 169.000],
  ["M9", 110.330, 175.000],
  ["M9", 110.330, 181.000],
  ["M9", 160.330, 169.000],
  ["M9", 160.330, 175.000],
  ["M9", 160.330, 181.000],
  ["M9", 210.330, 169.000],
  ["M9", 210.330, 175.000],
  ["M9", 210.330, 181.000],
  ["M9", 260.330, 169.000],
  ["M9", 260.330, 175.000],
  ["M9", 260.330, 181.000],
  ["M9", 310.330, 169.000],
  ["M9", 310.330, 175.000],
  ["M9", 310.330, 181.000],
  ["M9", 360.330, 169.000],
  ["M9", 360.330, 175.000],
  ["M9", 360.330, 181.000],
  ["M9", 410.330, 169.000],
  ["M9", 410.330, 175.000],
  ["M9", 410.330, 181.000],
  ["M9", 460.330, 169.000],
  ["M9", 460.330, 175.000],
  ["M9", 460.330, 181.000],
  ["M9", 510.330, 169.000],
  ["M9", 510.330, 175.000],
  ["M9", 510.330, 181.000],
  ["M9", 560.330, 169.000],
  ["M9", 560.330, 175.000],
  ["M9", 560.330, 181.000],
  ["M9", 610.330, 169.000],
  ["M9", 610.330, 175.000],
  ["M9", 610.330, 181.000],
  ["M9", 660.330, 169.000],
  ["M9", 660.330, 175.000],
  ["M9", 660.330, 181.000],
  ["M9", 710.330, 169.000],
  ["M9", 710.330, 175.000],
  ["M9", 710.330, 181.000],
  ["M9", 10.330, 219.000],
  ["M9", 10.330, 225.000],
  ["M9", 10.330, 231.000],
  ["M9", 60.330, 219.000],
  ["M9", 60.330, 225.000],
  ["M9", 60.330, 231.000],
  ["M9", 110.330, 219.000],
  ["M9", 110.330, 225.000],
  ["M9", 110.330, 231.000],
  ["M9", 160.330, 219.000],
  ["M9", 160.330, 225.000],
  ["M9", 160.330, 231.000],
  ["M9", 210.330, 219.000],
  ["M9", 210.330, 225.000],
  ["M9", 210.330, 231.000],
  ["M9", 260.330, 219.000],
  ["M9", 260.330, 225.000],
  ["M9", 260.330, 231.000],
  ["M9", 310.330, 219.000],
  ["M9", 310.330, 225.000],
  ["M9", 310.330, 231.000],
  ["M9", 360.330, 219.000],
  ["M9", 360.330, 225.000],
  ["M9", 360.330, 231.000],
  ["M9", 410.330, 219.000],
  ["M9", 410.330, 225.000],
  ["M9", 410.330, 231.000],
  ["M9", 460.330, 219.000],
  ["M9", 460.330, 225.000],
  ["M9", 460.330, 231.000],
  ["M9", 510.330, 219.000],
  ["M9", 510.330, 225.000],
  ["M9", 510.330, 231.000],
  ["M9", 560.330, 219.000],
  ["M9", 560.330, 225.000],
  ["M9", 560.330, 231.000],
  ["M9", 610.330, 219.000],
  ["M9", 610.330, 225.000],
  ["M9", 610.330, 231.000],
  ["M9", 660.330, 219.000],
  ["M9", 660.330, 225.000],
  ["M9", 660.330, 231.000],
  ["M9", 710.330, 219.000],
  ["M9", 710.330, 225.000],
  ["M9", 710.330, 231.000],
  ["M9", 10.330, 269.000],
  ["M9", 10.330, 275.000],
  ["M9", 10.330, 281.000],
  ["M9", 60.330, 269.000],
  ["M9", 60.330, 275.000],
  ["M9", 60.330, 281.000],
  ["M9", 110.330, 269.000],
  ["M9", 110.330, 275.000],
  ["M9", 110.330, 281.000],
  ["M9", 160.330, 269.000],
  ["M9", 160.330, 275.000],
  ["M9", 160.330, 281.000],
  ["M9", 210.330, 269.000],
  ["M9", 210.330, 275.000],
  ["M9", 210.330, 281.000],
  ["M9", 260.330, 269.000],
  ["M9", 260.330, 275.000],
  ["M9", 260.330, 281.000],
  ["M9", 310.330, 269.000],
  ["M9", 310.330, 275.000],
  ["M9", 310.330, 281.000],
  ["M9", 360.330, 269.000],
  ["M9", 360.330, 275.000],
  ["M9", 360.330, 281.000],
  ["M9", 410.330, 269.000],
  ["M9", 410.330, 275.000],
  ["M9", 410.330, 281.000],
  ["M9", 460.330, 269.000],
  ["M9", 460.330, 275.000],
  ["M9", 460.330, 281.000],
  ["M9", 510.330, 269.000],
  ["M9", 510.330, 275.000],
  ["M9", 510.330, 281.000],
  ["M9", 560.330, 269.000],
  ["M9", 560.330, 275.000],
  ["M9", 560.330, 281.000],
  ["M9", 610.330, 269.000],
  ["M9", 610.330, 275.000],
  ["M9", 610.330, 281.000],
  ["M9", 660.330, 269.000],
  ["M9", 660.330, 275.000],
  ["M9", 660.330, 281.000],
  ["M9", 710.330, 269.000],
  ["M9", 710.330, 275.000],
  ["M9", 710.330, 281.000],
  ["M9", 10.330, 319.000],
  ["M9", 10.330, 325.000],
  ["M9", 10.330, 331.000],
  ["M9", 60.330, 319.000],
  ["M9", 60.330, 325.000],
  ["M9", 60.330, 331.000],
  ["M9", 110.330, 319.000],
  ["M9", 110.330, 325.000],
  ["M9", 110.330, 331.000],
  ["M9", 160.330, 319.000],
  ["M9", 160.330, 325.000],
  ["M9", 160.330, 331.000],
  ["M9", 210.330, 319.000],
  ["M9", 210.330, 325.000],
  ["M9", 210.330, 331.000],
  ["M9", 260.330, 319.000],
  ["M9", 260.330, 325.000],
  ["M9", 260.330, 331.000],
  ["M9", 310.330, 319.000],
  ["M9", 310.330, 325.000],
  ["M9", 310.330, 331.000],
  ["M9", 360.330, 319.000],
  ["M9", 360.330, 325.000],
  ["M9", 360.330, 331.000],
  ["M9", 410.330, 319.000],
  ["M9", 410.330, 325.000],
  ["M9", 410.330, 331.000],
  ["M9", 460.330, 319.000],
  ["M9", 460.330, 325.000],
  ["M9", 460.330, 331.000],
  ["M9", 510.330, 319.000],
  ["M9", 510.330, 325.000],
  ["M9", 510.330, 331.000],
  ["M9", 560.330, 319.000],
  ["M9", 560.330, 325.000],
  ["M9", 560.330, 331.000],
  ["M9", 610.330, 319.000],
  ["M9", 610.330, 325.000],
  ["M9", 610.330, 331.000],
  ["M9", 660.330, 319.000],
  ["M9", 660.330, 325.000],
  ["M9", 660.330, 331.000],
  ["M9", 710.330, 319.000],
  ["M9", 710.330, 325.000],
  ["M9", 710.330, 331.000],
  ["M9", 10.330, 369.000],
  ["M9", 10.330, 375.000],
  ["M9", 10.330, 381.000],
  ["M9", 60.330, 369.000],
  ["M9", 60.330, 375.000],
  ["M9", 60.330, 381.000],
  ["M9", 110.330, 369.000],
  ["M9", 110.330, 375.000],
  ["M9", 110.330, 381.000],
  ["M9", 160.330, 369.000],
  ["M9", 160.330, 375.000],
  ["M9", 160.330, 381.000],
  ["M9", 210.330, 369.000],
  ["M9", 210.330, 375.000],
  ["M9", 210.330, 381.000],
  ["M9", 260.330, 369.000],
  ["M9", 260.330, 375.000],
  ["M9", 260.330, 381.000],
  ["M9", 310.330, 369.000],
  ["M9", 310.330, 375.000],
  ["M9", 310.330, 381.000],
  ["M9", 360.330, 369.000],
  ["M9", 360.330, 375.000],
  ["M9", 360.330, 381.000],
  ["M9", 410.330, 369.000],
  ["M9", 410.330, 375.000],
  ["M9", 410.330, 381.000],
  ["M9", 460.330, 369.000],
  ["M9", 460.330, 375.000],
  ["M9", 460.330, 381.000],
  ["M9", 510.330, 369.000],
  ["M9", 510.330, 375.000],
  ["M9", 510.330, 381.000],
  ["M9", 560.330, 369.000],
  ["M9", 560.330, 375.000],
  ["M9", 560.330, 381.000],
  ["M9", 610.330, 369.000],
  ["M9", 610.330, 375.000],
  ["M9", 610.330, 381.000],
  ["M9", 660.330, 369.000],
  ["M9", 660.330, 375.000],
  ["M9", 660.330, 381.000],
  ["M9", 710.330, 369.000],
  ["M9", 710.330, 375.000],
  ["M9", 710.330, 381.000],
]
sources.VSS = [
  ["M9", 29.080, 44.000],
  ["M9", 29.080, 50.000],
  ["M9", 29.080, 56.000],
  ["M9", 79.080, 44.000],
  ["M9", 79.080, 50.000],
  ["M9", 79.080, 56.000],
  ["M9", 129.080, 44.000],
  ["M9", 129.080, 50.000],
  ["M9", 129.080, 56.000],
  ["M9", 179.080, 44.000],
  ["M9", 179.080, 50.000],
  ["M9", 179.080, 56.000],
  ["M9", 229.080, 44.000],
  ["M9", 229.080, 50.000],
  ["M9", 229.080, 56.000],
  ["M9", 279.080, 44.000],
  ["M9", 279.080, 50.000],
  ["M9", 279.080, 56.000],
  ["M9", 329.080, 44.000],
  ["M9", 329.080, 50.000],
  ["M9", 329.080, 56.000],
  ["M9", 379.080, 44.000],
  ["M9", 379.080, 50.000],
  ["M9", 379.080, 56.000],
  ["M9", 429.080, 44.000],
  ["M9", 429.080, 50.000],
  ["M9", 429.080, 56.000],
  ["M9", 479.080, 44.000],
  ["M9", 479.080, 50.000],
  ["M9", 479.080, 56.000],
  ["M9", 529.080, 44.000],
  ["M9", 529.080, 50.000],
  ["M9", 529.080, 56.000],
  ["M9", 579.080, 44.000],
  ["M9", 579.080, 50.000],
  ["M9", 579.080, 56.000],
  ["M9", 629.080, 44.000],
  ["M9", 629.080, 50.000],
  ["M9", 629.080, 56.000],
  ["M9", 679.080, 44.000],
  ["M9", 679.080, 50.000],
  ["M9", 679.080, 56.000],
  ["M9", 29.080, 94.000],
  ["M9", 29.080, 100.000],
  ["M9", 29.080, 106.000],
  ["M9", 79.080, 94.000],
  ["M9", 79.080, 100.000],
  ["M9", 79.080, 106.000],
  ["M9", 129.080, 94.000],
  ["M9", 129.080, 100.000],
  ["M9", 129.080, 106.000],
  ["M9", 179.080, 94.000],
  ["M9", 179.080, 100.000],
  ["M9", 179.080, 106.000],
  ["M9", 229.080, 94.000],
  ["M9", 229.080, 100.000],
  ["M9", 229.080, 106.000],
  ["M9", 279.080, 94.000],
  ["M9", 279.080, 100.000],
  ["M9", 279.080, 106.000],
  ["M9", 329.080, 94.000],
  ["M9", 329.080, 100.000],
  ["M9", 329.080, 106.000],
  ["M9", 379.080, 94.000],
  ["M9", 379.080, 100.000],
  ["M9", 379.080, 106.000],
  ["M9", 429.080, 94.000],
  ["M9", 429.080, 100.000],
  ["M9", 429.080, 106.000],
  ["M9", 479.080, 94.000],
  ["M9", 479.080, 100.000],
  ["M9", 479.080, 106.000],
  ["M9", 529.080, 94.000],
  ["M9", 529.080, 100.000],
  ["M9", 529.080, 106.000],
  ["M9", 579.080, 94.000],
  ["M9", 579.080, 100.000],
  ["M9", 579.080, 106.000],
  ["M9", 629.080, 94.000],
  ["M9", 629.080, 100.000],
  ["M9", 629.080, 106.000],
  ["M9", 679.080, 94.000],
  ["M9", 679.080, 100.000],
  ["M9", 679.080, 106.000],
  ["M9", 29.080, 144.000],
  ["M9", 29.080, 150.000],
  ["M9", 29.080, 156.000],
  ["M9", 79.080, 144.000],
  ["M9", 79.080, 150.000],
  ["M9", 79.080, 156.000],
  ["M9", 129.080, 144.000],
  ["M9", 129.080, 150.000],
  ["M9", 129.080, 156.000],
  ["M9", 179.080, 144.000],
  ["M9", 179.080, 150.000],
  ["M9", 179.080, 156.000],
  ["M9", 229.080, 144.000],
  ["M9", 229.080, 150.000],
  ["M9", 229.080, 156.000],
  ["M9", 279.080, 144.000],
  ["M9", 279.080, 150.000],
  ["M9", 279.080, 156.000],
  ["M9", 329.080, 144.000],
  ["M9", 329.080, 150.000],
  ["M9", 329.080, 156.000],
  ["M9", 379.080, 144.000],
  ["M9", 379.080, 150.000],
  ["M9", 379.080, 156.000],
  ["M9", 429.080, 144.000],
  ["M9", 429.080, 150.000],
  ["M9", 429.080, 156.000],
  ["M9", 479.080, 144.000],
  ["M9", 479.080, 150.000],
  ["M9", 479.080, 156.000],
  ["M9", 529.080, 144.000],
  ["M9", 529.080, 150.000],
  ["M9", 529.080, 156.000],
  ["M9", 579.080, 144.000],
  ["M9", 579.080, 150.000],
  ["M9", 579.080, 156.000],
  ["M9", 629.080, 144.000],
  ["M9", 629.080, 150.000],
  ["M9", 629.080, 156.000],
  ["M9", 679.080, 144.000],
  ["M9", 679.080, 150.000],
  ["M9", 679.080, 156.000],
  ["M9", 29.080, 194.000],
  ["M9", 29.080, 200.000],
  ["M9", 29.080, 206.000],
  ["M9", 79.080, 194.000],
  ["M9", 79.080, 200.000],
  ["M9", 79.080, 206.000],
  ["M9", 129.080, 194.000],
  ["M9", 129.080, 200.000],
  ["M9", 129.080, 206.000],
  ["M9", 179.080, 194.000],
  ["M9", 179.080, 200.000],
  ["M9", 179.080, 206.000],
  ["M9", 229.080, 194.000],
  ["M9", 229.080, 200.000],
  ["M9", 229.080, 206.000],
  ["M9", 279.080, 194.000],
  ["M9", 279.080, 200.000],
  ["M9", 279.080, 206.000],
  ["M9", 329.080, 194.000],
  ["M9", 329.080, 200.000],
  ["M9", 329.080, 206.000],
  ["M9", 379.080, 194.000],
  ["M9", 379.080, 200.000],
  ["M9", 379.080, 206.000],
  ["M9", 429.080, 194.000],
  ["M9", 429.080, 200.000],
  ["M9", 429.080, 206.000],
  ["M9", 479.080, 194.000],
  ["M9", 479.080, 200.000],
  ["M9", 479.080, 206.000],
  ["M9", 529.080, 194.000],
  ["M9", 529.080, 200.000],
  ["M9", 529.080, 206.000],
  ["M9", 579.080, 194.000],
  ["M9", 579.080, 200.000],
  ["M9", 579.080, 206.000],
  ["M9", 629.080, 194.000],
  ["M9", 629.080, 200.000],
  ["M9", 629.080, 206.000],
  ["M9", 679.080, 194.000],
  ["M9", 679.080, 200.000],
  ["M9", 679.080, 206.000],
  ["M9", 29.080, 244.000],
  ["M9", 29.080, 250.000],
  ["M9", 29.080, 256.000],
  ["M9", 79.080, 244.000],
  ["M9", 79.080, 250.000],
  ["M9", 79.080, 256.000],
  ["M9", 129.080, 244.000],
  ["M9", 129.080, 250.000],
  ["M9", 129.080, 256.000],
  ["M9", 179.080, 244.000],
  ["M9", 179.080, 250.000],
  ["M9", 179.080, 256.000],
  ["M9", 229.080, 244.000],
  ["M9", 229.080, 250.000],
  ["M9", 229.080, 256.000],
  ["M9", 279.080, 244.000],
  ["M9", 279.080, 250.000],
  ["M9", 279.080, 256.000],
  ["M9", 329.080, 244.000],
  ["M9", 329.080, 250.000],
  ["M9", 329.080, 256.000],
  ["M9", 379.080, 244.000],
  ["M9", 379.080, 250.000],
  ["M9", 379.080, 256.000],
  ["M9", 429.080, 244.000],
  ["M9", 429.080, 250.000],
  ["M9", 429.080, 256.000],
  ["M9", 479.080, 244.000],
  ["M9", 479.080, 250.000],
  ["M9", 479.080, 256.000],
  ["M9", 529.080, 244.000],
  ["M9", 529.080, 250.000],
  ["M9", 529.080, 256.000],
  ["M9", 579.080, 244.000],
  ["M9", 579.080, 250.000],
  ["M9", 579.080, 256.000],
  ["M9", 629.080, 244.000],
  ["M9", 629.080, 250.000],
  ["M9", 629.080, 256.000],
  ["M9", 679.080, 244.000],
  ["M9", 679.080, 250.000],
  ["M9", 679.080, 256.000],
  ["M9", 29.080, 294.000],
  ["M9", 29.080, 300.000],
  ["M9", 29.080, 306.000],
  ["M9", 79.080, 294.000],
  ["M9", 79.080, 300.000],
  ["M9", 79.080, 306.000],
  ["M9", 129.080, 294.000],
  ["M9", 129.080, 300.000],
  ["M9", 129.080, 306.000],
  ["M9", 179.080, 294.000],
  ["M9", 179.080, 300.000],
  ["M9", 179.080, 306.000],
  ["M9", 229.080, 294.000],
  ["M9", 229.080, 300.000],
  ["M9", 229.080, 306.000],
  ["M9", 279.080, 294.000],
  ["M9", 279.080, 300.000],
  ["M9", 279.080, 306.000],
  ["M9", 329.080, 294.000],
  ["M9", 329.080, 300.000],
  ["M9", 329.080, 306.000],
  ["M9", 379.080, 294.000],
  ["M9", 379.080, 300.000],
  ["M9", 379.080, 306.000],
  ["M9", 429.080, 294.000],
  ["M9", 429.080, 300.000],
  ["M9", 429.080, 306.000],
  ["M9", 479.080, 294.000],
  ["M9", 479.080, 300.000],
  ["M9", 479.080, 306.000],
  ["M9", 529.080, 294.000],
  ["M9", 529.080, 300.000],
  ["M9", 529.080, 306.000],
  ["M9", 579.080, 294.000],
  ["M9", 579.080, 300.000],
  ["M9", 579.080, 306.000],
  ["M9", 629.080, 294.000],
  ["M9", 629.080, 300.000],
  ["M9", 629.080, 306.000],
  ["M9", 679.080, 294.000],
  ["M9", 679.080, 300.000],
  ["M9", 679.080, 306.000],
  ["M9", 29.080, 344.000],
  ["M9", 29.080, 350.000],
  ["M9", 29.080, 356.000],
  ["M9", 79.080, 344.000],
  ["M9", 79.080, 350.000],
  ["M9", 79.080, 356.000],
  ["M9", 129.080, 344.000],
  ["M9", 129.080, 350.000],
  ["M9", 129.080, 356.000],
  ["M9", 179.080, 344.000],
  ["M9", 179.080, 350.000],
  ["M9", 179.080, 356.000],
  ["M9", 229.080, 344.000],
  ["M9", 229.080, 350.000],
  ["M9", 229.080, 356.000],
  ["M9", 279.080, 344.000],
  ["M9", 279.080, 350.000],
  ["M9", 279.080, 356.000],
  ["M9", 329.080, 344.000],
  ["M9", 329.080, 350.000],
  ["M9", 329.080, 356.000],
  ["M9", 379.080, 344.000],
  ["M9", 379.080, 350.000],
  ["M9", 379.080, 356.000],
  ["M9", 429.080, 344.000],
  ["M9", 429.080, 350.000],
  ["M9", 429.080, 356.000],
  ["M9", 479.080, 344.000],
  ["M9", 479.080, 350.000],
  ["M9", 479.080, 356.000],
  ["M9", 529.080, 344.000],
  ["M9", 529.080, 350.000],
  ["M9", 529.080, 356.000],
  ["M9", 579.080, 344.000],
  ["M9", 579.080, 350.000],
  ["M9", 579.080, 356.000],
  ["M9", 629.080, 344.000],
  ["M9", 629.080, 350.000],
  ["M9", 629.080, 356.000],
  ["M9", 679.080, 344.000],
  ["M9", 679.080, 350.000],
  ["M9", 679.080, 356.000],
  ["M9", 29.080, 394.000],
  ["M9", 29.080, 400.000],
  ["M9", 29.080, 406.000],
  ["M9", 79.080, 394.000],
  ["M9", 79.080, 400.000],
  ["M9", 79.080, 406.000],
  ["M9", 129.080, 394.000],
  ["M9", 129.080, 400.000],
  ["M9", 129.080, 406.000],
  ["M9", 179.080, 394.000],
  ["M9", 179.080, 400.000],
  ["M9", 179.080, 406.000],
  ["M9", 229.080, 394.000],
  ["M9", 229.080, 400.000],
  ["M9", 229.080, 406.000],
  ["M9", 279.080, 394.000],
  ["M9", 279.080, 400.000],
  ["M9", 279.080, 406.000],
  ["M9", 329.080, 394.000],
  ["M9", 329.080, 400.000],
  ["M9", 329.080, 406.000],
  ["M9", 379.080, 394.000],
  ["M9", 379.080, 400.000],
  ["M9", 379.080, 406.000],
  ["M9", 429.080, 394.000],
  ["M9", 429.080, 400.000],
  ["M9", 429.080, 406.000],
  ["M9", 479.080, 394.000],
  ["M9", 479.080, 400.000],
  ["M9", 479.080, 406.000],
  ["M9", 529.080, 394.000],
  ["M9", 529.080, 400.000],
  ["M9", 529.080, 406.000],
  ["M9", 579.080, 394.000],
  ["M9", 579.080, 400.000],
  ["M9", 579.080, 406.000],
  ["M9", 629.080, 394.000],
  ["M9", 629.080, 400.000],
  ["M9", 629.080, 406.000],
  ["M9", 679.080, 394.000],
  ["M9", 679.080, 400.000],
  ["M9", 679.080, 406.000],
]
