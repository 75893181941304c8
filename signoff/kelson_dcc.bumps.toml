# Written by scripts/bump_sources.py: the assumed bumps of the top,
# four feed points on the M9 strap under each 16 um pad.
[power]
sources.VDD = [
  ["M9", 8.88, 19.00],
  ["M9", 8.88, 23.00],
  ["M9", 8.88, 27.00],
  ["M9", 8.88, 31.00],
  ["M9", 8.88, 69.00],
  ["M9", 8.88, 73.00],
  ["M9", 8.88, 77.00],
  ["M9", 8.88, 81.00],
  ["M9", 8.88, 119.00],
  ["M9", 8.88, 123.00],
  ["M9", 8.88, 127.00],
  ["M9", 8.88, 131.00],
  ["M9", 8.88, 169.00],
  ["M9", 8.88, 173.00],
  ["M9", 8.88, 177.00],
  ["M9", 8.88, 181.00],
  ["M9", 8.88, 219.00],
  ["M9", 8.88, 223.00],
  ["M9", 8.88, 227.00],
  ["M9", 8.88, 231.00],
  ["M9", 8.88, 269.00],
  ["M9", 8.88, 273.00],
  ["M9", 8.88, 277.00],
  ["M9", 8.88, 281.00],
  ["M9", 8.88, 319.00],
  ["M9", 8.88, 323.00],
  ["M9", 8.88, 327.00],
  ["M9", 8.88, 331.00],
  ["M9", 8.88, 369.00],
  ["M9", 8.88, 373.00],
  ["M9", 8.88, 377.00],
  ["M9", 8.88, 381.00],
  ["M9", 58.88, 19.00],
  ["M9", 58.88, 23.00],
  ["M9", 58.88, 27.00],
  ["M9", 58.88, 31.00],
  ["M9", 58.88, 69.00],
  ["M9", 58.88, 73.00],
  ["M9", 58.88, 77.00],
  ["M9", 58.88, 81.00],
  ["M9", 58.88, 119.00],
  ["M9", 58.88, 123.00],
  ["M9", 58.88, 127.00],
  ["M9", 58.88, 131.00],
  ["M9", 58.88, 169.00],
  ["M9", 58.88, 173.00],
  ["M9", 58.88, 177.00],
  ["M9", 58.88, 181.00],
  ["M9", 58.88, 219.00],
  ["M9", 58.88, 223.00],
  ["M9", 58.88, 227.00],
  ["M9", 58.88, 231.00],
  ["M9", 58.88, 269.00],
  ["M9", 58.88, 273.00],
  ["M9", 58.88, 277.00],
  ["M9", 58.88, 281.00],
  ["M9", 58.88, 319.00],
  ["M9", 58.88, 323.00],
  ["M9", 58.88, 327.00],
  ["M9", 58.88, 331.00],
  ["M9", 58.88, 369.00],
  ["M9", 58.88, 373.00],
  ["M9", 58.88, 377.00],
  ["M9", 58.88, 381.00],
  ["M9", 108.88, 19.00],
  ["M9", 108.88, 23.00],
  ["M9", 108.88, 27.00],
  ["M9", 108.88, 31.00],
  ["M9", 108.88, 69.00],
  ["M9", 108.88, 73.00],
  ["M9", 108.88, 77.00],
  ["M9", 108.88, 81.00],
  ["M9", 108.88, 119.00],
  ["M9", 108.88, 123.00],
  ["M9", 108.88, 127.00],
  ["M9", 108.88, 131.00],
  ["M9", 108.88, 169.00],
  ["M9", 108.88, 173.00],
  ["M9", 108.88, 177.00],
  ["M9", 108.88, 181.00],
  ["M9", 108.88, 219.00],
  ["M9", 108.88, 223.00],
  ["M9", 108.88, 227.00],
  ["M9", 108.88, 231.00],
  ["M9", 108.88, 269.00],
  ["M9", 108.88, 273.00],
  ["M9", 108.88, 277.00],
  ["M9", 108.88, 281.00],
  ["M9", 108.88, 319.00],
  ["M9", 108.88, 323.00],
  ["M9", 108.88, 327.00],
  ["M9", 108.88, 331.00],
  ["M9", 108.88, 369.00],
  ["M9", 108.88, 373.00],
  ["M9", 108.88, 377.00],
  ["M9", 108.88, 381.00],
  ["M9", 158.88, 19.00],
  ["M9", 158.88, 23.00],
  ["M9", 158.88, 27.00],
  ["M9", 158.88, 31.00],
  ["M9", 158.88, 69.00],
  ["M9", 158.88, 73.00],
  ["M9", 158.88, 77.00],
  ["M9", 158.88, 81.00],
  ["M9", 158.88, 119.00],
  ["M9", 158.88, 123.00],
  ["M9", 158.88, 127.00],
  ["M9", 158.88, 131.00],
  ["M9", 158.88, 169.00],
  ["M9", 158.88, 173.00],
  ["M9", 158.88, 177.00],
  ["M9", 158.88, 181.00],
  ["M9", 158.88, 219.00],
  ["M9", 158.88, 223.00],
  ["M9", 158.88, 227.00],
  ["M9", 158.88, 231.00],
  ["M9", 158.88, 269.00],
  ["M9", 158.88, 273.00],
  ["M9", 158.88, 277.00],
  ["M9", 158.88, 281.00],
  ["M9", 158.88, 319.00],
  ["M9", 158.88, 323.00],
  ["M9", 158.88, 327.00],
  ["M9", 158.88, 331.00],
  ["M9", 158.88, 369.00],
  ["M9", 158.88, 373.00],
  ["M9", 158.88, 377.00],
  ["M9", 158.88, 381.00],
  ["M9", 208.88, 19.00],
  ["M9", 208.88, 23.00],
  ["M9", 208.88, 27.00],
  ["M9", 208.88, 31.00],
  ["M9", 208.88, 69.00],
  ["M9", 208.88, 73.00],
  ["M9", 208.88, 77.00],
  ["M9", 208.88, 81.00],
  ["M9", 208.88, 119.00],
  ["M9", 208.88, 123.00],
  ["M9", 208.88, 127.00],
  ["M9", 208.88, 131.00],
  ["M9", 208.88, 169.00],
  ["M9", 208.88, 173.00],
  ["M9", 208.88, 177.00],
  ["M9", 208.88, 181.00],
  ["M9", 208.88, 219.00],
  ["M9", 208.88, 223.00],
  ["M9", 208.88, 227.00],
  ["M9", 208.88, 231.00],
  ["M9", 208.88, 269.00],
  ["M9", 208.88, 273.00],
  ["M9", 208.88, 277.00],
  ["M9", 208.88, 281.00],
  ["M9", 208.88, 319.00],
  ["M9", 208.88, 323.00],
  ["M9", 208.88, 327.00],
  ["M9", 208.88, 331.00],
  ["M9", 208.88, 369.00],
  ["M9", 208.88, 373.00],
  ["M9", 208.88, 377.00],
  ["M9", 208.88, 381.00],
  ["M9", 258.88, 19.00],
  ["M9", 258.88, 23.00],
  ["M9", 258.88, 27.00],
  ["M9", 258.88, 31.00],
  ["M9", 258.88, 69.00],
  ["M9", 258.88, 73.00],
  ["M9", 258.88, 77.00],
  ["M9", 258.88, 81.00],
  ["M9", 258.88, 119.00],
  ["M9", 258.88, 123.00],
  ["M9", 258.88, 127.00],
  ["M9", 258.88, 131.00],
  ["M9", 258.88, 169.00],
  ["M9", 258.88, 173.00],
  ["M9", 258.88, 177.00],
  ["M9", 258.88, 181.00],
  ["M9", 258.88, 219.00],
  ["M9", 258.88, 223.00],
  ["M9", 258.88, 227.00],
  ["M9", 258.88, 231.00],
  ["M9", 258.88, 269.00],
  ["M9", 258.88, 273.00],
  ["M9", 258.88, 277.00],
  ["M9", 258.88, 281.00],
  ["M9", 258.88, 319.00],
  ["M9", 258.88, 323.00],
  ["M9", 258.88, 327.00],
  ["M9", 258.88, 331.00],
  ["M9", 258.88, 369.00],
  ["M9", 258.88, 373.00],
  ["M9", 258.88, 377.00],
  ["M9", 258.88, 381.00],
  ["M9", 308.88, 19.00],
  ["M9", 308.88, 23.00],
  ["M9", 308.88, 27.00],
  ["M9", 308.88, 31.00],
  ["M9", 308.88, 69.00],
  ["M9", 308.88, 73.00],
  ["M9", 308.88, 77.00],
  ["M9", 308.88, 81.00],
  ["M9", 308.88, 119.00],
  ["M9", 308.88, 123.00],
  ["M9", 308.88, 127.00],
  ["M9", 308.88, 131.00],
  ["M9", 308.88, 169.00],
  ["M9", 308.88, 173.00],
  ["M9", 308.88, 177.00],
  ["M9", 308.88, 181.00],
  ["M9", 308.88, 219.00],
  ["M9", 308.88, 223.00],
  ["M9", 308.88, 227.00],
  ["M9", 308.88, 231.00],
  ["M9", 308.88, 269.00],
  ["M9", 308.88, 273.00],
  ["M9", 308.88, 277.00],
  ["M9", 308.88, 281.00],
  ["M9", 308.88, 319.00],
  ["M9", 308.88, 323.00],
  ["M9", 308.88, 327.00],
  ["M9", 308.88, 331.00],
  ["M9", 308.88, 369.00],
  ["M9", 308.88, 373.00],
  ["M9", 308.88, 377.00],
  ["M9", 308.88, 381.00],
  ["M9", 358.88, 19.00],
  ["M9", 358.88, 23.00],
  ["M9", 358.88, 27.00],
  ["M9", 358.88, 31.00],
  ["M9", 358.88, 69.00],
  ["M9", 358.88, 73.00],
  ["M9", 358.88, 77.00],
  ["M9", 358.88, 81.00],
  ["M9", 358.88, 119.00],
  ["M9", 358.88, 123.00],
  ["M9", 358.88, 127.00],
  ["M9", 358.88, 131.00],
  ["M9", 358.88, 169.00],
  ["M9", 358.88, 173.00],
  ["M9", 358.88, 177.00],
  ["M9", 358.88, 181.00],
  ["M9", 358.88, 219.00],
  ["M9", 358.88, 223.00],
  ["M9", 358.88, 227.00],
  ["M9", 358.88, 231.00],
  ["M9", 358.88, 269.00],
  ["M9", 358.88, 273.00],
  ["M9", 358.88, 277.00],
  ["M9", 358.88, 281.00],
  ["M9", 358.88, 319.00],
  ["M9", 358.88, 323.00],
  ["M9", 358.88, 327.00],
  ["M9", 358.88, 331.00],
  ["M9", 358.88, 369.00],
  ["M9", 358.88, 373.00],
  ["M9", 358.88, 377.00],
  ["M9", 358.88, 381.00],
  ["M9", 408.88, 19.00],
  ["M9", 408.88, 23.00],
  ["M9", 408.88, 27.00],
  ["M9", 408.88, 31.00],
  ["M9", 408.88, 69.00],
  ["M9", 408.88, 73.00],
  ["M9", 408.88, 77.00],
  ["M9", 408.88, 81.00],
  ["M9", 408.88, 119.00],
  ["M9", 408.88, 123.00],
  ["M9", 408.88, 127.00],
  ["M9", 408.88, 131.00],
  ["M9", 408.88, 169.00],
  ["M9", 408.88, 173.00],
  ["M9", 408.88, 177.00],
  ["M9", 408.88, 181.00],
  ["M9", 408.88, 219.00],
  ["M9", 408.88, 223.00],
  ["M9", 408.88, 227.00],
  ["M9", 408.88, 231.00],
  ["M9", 408.88, 269.00],
  ["M9", 408.88, 273.00],
  ["M9", 408.88, 277.00],
  ["M9", 408.88, 281.00],
  ["M9", 408.88, 319.00],
  ["M9", 408.88, 323.00],
  ["M9", 408.88, 327.00],
  ["M9", 408.88, 331.00],
  ["M9", 408.88, 369.00],
  ["M9", 408.88, 373.00],
  ["M9", 408.88, 377.00],
  ["M9", 408.88, 381.00],
  ["M9", 458.88, 19.00],
  ["M9", 458.88, 23.00],
  ["M9", 458.88, 27.00],
  ["M9", 458.88, 31.00],
  ["M9", 458.88, 69.00],
  ["M9", 458.88, 73.00],
  ["M9", 458.88, 77.00],
  ["M9", 458.88, 81.00],
  ["M9", 458.88, 119.00],
  ["M9", 458.88, 123.00],
  ["M9", 458.88, 127.00],
  ["M9", 458.88, 131.00],
  ["M9", 458.88, 169.00],
  ["M9", 458.88, 173.00],
  ["M9", 458.88, 177.00],
  ["M9", 458.88, 181.00],
  ["M9", 458.88, 219.00],
  ["M9", 458.88, 223.00],
  ["M9", 458.88, 227.00],
  ["M9", 458.88, 231.00],
  ["M9", 458.88, 269.00],
  ["M9", 458.88, 273.00],
  ["M9", 458.88, 277.00],
  ["M9", 458.88, 281.00],
  ["M9", 458.88, 319.00],
  ["M9", 458.88, 323.00],
  ["M9", 458.88, 327.00],
  ["M9", 458.88, 331.00],
  ["M9", 458.88, 369.00],
  ["M9", 458.88, 373.00],
  ["M9", 458.88, 377.00],
  ["M9", 458.88, 381.00],
  ["M9", 508.88, 19.00],
  ["M9", 508.88, 23.00],
  ["M9", 508.88, 27.00],
  ["M9", 508.88, 31.00],
  ["M9", 508.88, 69.00],
  ["M9", 508.88, 73.00],
  ["M9", 508.88, 77.00],
  ["M9", 508.88, 81.00],
  ["M9", 508.88, 119.00],
  ["M9", 508.88, 123.00],
  ["M9", 508.88, 127.00],
  ["M9", 508.88, 131.00],
  ["M9", 508.88, 169.00],
  ["M9", 508.88, 173.00],
  ["M9", 508.88, 177.00],
  ["M9", 508.88, 181.00],
  ["M9", 508.88, 219.00],
  ["M9", 508.88, 223.00],
  ["M9", 508.88, 227.00],
  ["M9", 508.88, 231.00],
  ["M9", 508.88, 269.00],
  ["M9", 508.88, 273.00],
  ["M9", 508.88, 277.00],
  ["M9", 508.88, 281.00],
  ["M9", 508.88, 319.00],
  ["M9", 508.88, 323.00],
  ["M9", 508.88, 327.00],
  ["M9", 508.88, 331.00],
  ["M9", 508.88, 369.00],
  ["M9", 508.88, 373.00],
  ["M9", 508.88, 377.00],
  ["M9", 508.88, 381.00],
  ["M9", 558.88, 19.00],
  ["M9", 558.88, 23.00],
  ["M9", 558.88, 27.00],
  ["M9", 558.88, 31.00],
  ["M9", 558.88, 69.00],
  ["M9", 558.88, 73.00],
  ["M9", 558.88, 77.00],
  ["M9", 558.88, 81.00],
  ["M9", 558.88, 119.00],
  ["M9", 558.88, 123.00],
  ["M9", 558.88, 127.00],
  ["M9", 558.88, 131.00],
  ["M9", 558.88, 169.00],
  ["M9", 558.88, 173.00],
  ["M9", 558.88, 177.00],
  ["M9", 558.88, 181.00],
  ["M9", 558.88, 219.00],
  ["M9", 558.88, 223.00],
  ["M9", 558.88, 227.00],
  ["M9", 558.88, 231.00],
  ["M9", 558.88, 269.00],
  ["M9", 558.88, 273.00],
  ["M9", 558.88, 277.00],
  ["M9", 558.88, 281.00],
  ["M9", 558.88, 319.00],
  ["M9", 558.88, 323.00],
  ["M9", 558.88, 327.00],
  ["M9", 558.88, 331.00],
  ["M9", 558.88, 369.00],
  ["M9", 558.88, 373.00],
  ["M9", 558.88, 377.00],
  ["M9", 558.88, 381.00],
]
sources.VSS = [
  ["M9", 30.28, 44.00],
  ["M9", 30.28, 48.00],
  ["M9", 30.28, 52.00],
  ["M9", 30.28, 56.00],
  ["M9", 30.28, 94.00],
  ["M9", 30.28, 98.00],
  ["M9", 30.28, 102.00],
  ["M9", 30.28, 106.00],
  ["M9", 30.28, 144.00],
  ["M9", 30.28, 148.00],
  ["M9", 30.28, 152.00],
  ["M9", 30.28, 156.00],
  ["M9", 30.28, 194.00],
  ["M9", 30.28, 198.00],
  ["M9", 30.28, 202.00],
  ["M9", 30.28, 206.00],
  ["M9", 30.28, 244.00],
  ["M9", 30.28, 248.00],
  ["M9", 30.28, 252.00],
  ["M9", 30.28, 256.00],
  ["M9", 30.28, 294.00],
  ["M9", 30.28, 298.00],
  ["M9", 30.28, 302.00],
  ["M9", 30.28, 306.00],
  ["M9", 30.28, 344.00],
  ["M9", 30.28, 348.00],
  ["M9", 30.28, 352.00],
  ["M9", 30.28, 356.00],
  ["M9", 80.28, 44.00],
  ["M9", 80.28, 48.00],
  ["M9", 80.28, 52.00],
  ["M9", 80.28, 56.00],
  ["M9", 80.28, 94.00],
  ["M9", 80.28, 98.00],
  ["M9", 80.28, 102.00],
  ["M9", 80.28, 106.00],
  ["M9", 80.28, 144.00],
  ["M9", 80.28, 148.00],
  ["M9", 80.28, 152.00],
  ["M9", 80.28, 156.00],
  ["M9", 80.28, 194.00],
  ["M9", 80.28, 198.00],
  ["M9", 80.28, 202.00],
  ["M9", 80.28, 206.00],
  ["M9", 80.28, 244.00],
  ["M9", 80.28, 248.00],
  ["M9", 80.28, 252.00],
  ["M9", 80.28, 256.00],
  ["M9", 80.28, 294.00],
  ["M9", 80.28, 298.00],
  ["M9", 80.28, 302.00],
  ["M9", 80.28, 306.00],
  ["M9", 80.28, 344.00],
  ["M9", 80.28, 348.00],
  ["M9", 80.28, 352.00],
  ["M9", 80.28, 356.00],
  ["M9", 130.28, 44.00],
  ["M9", 130.28, 48.00],
  ["M9", 130.28, 52.00],
  ["M9", 130.28, 56.00],
  ["M9", 130.28, 94.00],
  ["M9", 130.28, 98.00],
  ["M9", 130.28, 102.00],
  ["M9", 130.28, 106.00],
  ["M9", 130.28, 144.00],
  ["M9", 130.28, 148.00],
  ["M9", 130.28, 152.00],
  ["M9", 130.28, 156.00],
  ["M9", 130.28, 194.00],
  ["M9", 130.28, 198.00],
  ["M9", 130.28, 202.00],
  ["M9", 130.28, 206.00],
  ["M9", 130.28, 244.00],
  ["M9", 130.28, 248.00],
  ["M9", 130.28, 252.00],
  ["M9", 130.28, 256.00],
  ["M9", 130.28, 294.00],
  ["M9", 130.28, 298.00],
  ["M9", 130.28, 302.00],
  ["M9", 130.28, 306.00],
  ["M9", 130.28, 344.00],
  ["M9", 130.28, 348.00],
  ["M9", 130.28, 352.00],
  ["M9", 130.28, 356.00],
  ["M9", 180.28, 44.00],
  ["M9", 180.28, 48.00],
  ["M9", 180.28, 52.00],
  ["M9", 180.28, 56.00],
  ["M9", 180.28, 94.00],
  ["M9", 180.28, 98.00],
  ["M9", 180.28, 102.00],
  ["M9", 180.28, 106.00],
  ["M9", 180.28, 144.00],
  ["M9", 180.28, 148.00],
  ["M9", 180.28, 152.00],
  ["M9", 180.28, 156.00],
  ["M9", 180.28, 194.00],
  ["M9", 180.28, 198.00],
  ["M9", 180.28, 202.00],
  ["M9", 180.28, 206.00],
  ["M9", 180.28, 244.00],
  ["M9", 180.28, 248.00],
  ["M9", 180.28, 252.00],
  ["M9", 180.28, 256.00],
  ["M9", 180.28, 294.00],
  ["M9", 180.28, 298.00],
  ["M9", 180.28, 302.00],
  ["M9", 180.28, 306.00],
  ["M9", 180.28, 344.00],
  ["M9", 180.28, 348.00],
  ["M9", 180.28, 352.00],
  ["M9", 180.28, 356.00],
  ["M9", 230.28, 44.00],
  ["M9", 230.28, 48.00],
  ["M9", 230.28, 52.00],
  ["M9", 230.28, 56.00],
  ["M9", 230.28, 94.00],
  ["M9", 230.28, 98.00],
  ["M9", 230.28, 102.00],
  ["M9", 230.28, 106.00],
  ["M9", 230.28, 144.00],
  ["M9", 230.28, 148.00],
  ["M9", 230.28, 152.00],
  ["M9", 230.28, 156.00],
  ["M9", 230.28, 194.00],
  ["M9", 230.28, 198.00],
  ["M9", 230.28, 202.00],
  ["M9", 230.28, 206.00],
  ["M9", 230.28, 244.00],
  ["M9", 230.28, 248.00],
  ["M9", 230.28, 252.00],
  ["M9", 230.28, 256.00],
  ["M9", 230.28, 294.00],
  ["M9", 230.28, 298.00],
  ["M9", 230.28, 302.00],
  ["M9", 230.28, 306.00],
  ["M9", 230.28, 344.00],
  ["M9", 230.28, 348.00],
  ["M9", 230.28, 352.00],
  ["M9", 230.28, 356.00],
  ["M9", 280.28, 44.00],
  ["M9", 280.28, 48.00],
  ["M9", 280.28, 52.00],
  ["M9", 280.28, 56.00],
  ["M9", 280.28, 94.00],
  ["M9", 280.28, 98.00],
  ["M9", 280.28, 102.00],
  ["M9", 280.28, 106.00],
  ["M9", 280.28, 144.00],
  ["M9", 280.28, 148.00],
  ["M9", 280.28, 152.00],
  ["M9", 280.28, 156.00],
  ["M9", 280.28, 194.00],
  ["M9", 280.28, 198.00],
  ["M9", 280.28, 202.00],
  ["M9", 280.28, 206.00],
  ["M9", 280.28, 244.00],
  ["M9", 280.28, 248.00],
  ["M9", 280.28, 252.00],
  ["M9", 280.28, 256.00],
  ["M9", 280.28, 294.00],
  ["M9", 280.28, 298.00],
  ["M9", 280.28, 302.00],
  ["M9", 280.28, 306.00],
  ["M9", 280.28, 344.00],
  ["M9", 280.28, 348.00],
  ["M9", 280.28, 352.00],
  ["M9", 280.28, 356.00],
  ["M9", 330.28, 44.00],
  ["M9", 330.28, 48.00],
  ["M9", 330.28, 52.00],
  ["M9", 330.28, 56.00],
  ["M9", 330.28, 94.00],
  ["M9", 330.28, 98.00],
  ["M9", 330.28, 102.00],
  ["M9", 330.28, 106.00],
  ["M9", 330.28, 144.00],
  ["M9", 330.28, 148.00],
  ["M9", 330.28, 152.00],
  ["M9", 330.28, 156.00],
  ["M9", 330.28, 194.00],
  ["M9", 330.28, 198.00],
  ["M9", 330.28, 202.00],
  ["M9", 330.28, 206.00],
  ["M9", 330.28, 244.00],
  ["M9", 330.28, 248.00],
  ["M9", 330.28, 252.00],
  ["M9", 330.28, 256.00],
  ["M9", 330.28, 294.00],
  ["M9", 330.28, 298.00],
  ["M9", 330.28, 302.00],
  ["M9", 330.28, 306.00],
  ["M9", 330.28, 344.00],
  ["M9", 330.28, 348.00],
  ["M9", 330.28, 352.00],
  ["M9", 330.28, 356.00],
  ["M9", 380.28, 44.00],
  ["M9", 380.28, 48.00],
  ["M9", 380.28, 52.00],
  ["M9", 380.28, 56.00],
  ["M9", 380.28, 94.00],
  ["M9", 380.28, 98.00],
  ["M9", 380.28, 102.00],
  ["M9", 380.28, 106.00],
  ["M9", 380.28, 144.00],
  ["M9", 380.28, 148.00],
  ["M9", 380.28, 152.00],
  ["M9", 380.28, 156.00],
  ["M9", 380.28, 194.00],
  ["M9", 380.28, 198.00],
  ["M9", 380.28, 202.00],
  ["M9", 380.28, 206.00],
  ["M9", 380.28, 244.00],
  ["M9", 380.28, 248.00],
  ["M9", 380.28, 252.00],
  ["M9", 380.28, 256.00],
  ["M9", 380.28, 294.00],
  ["M9", 380.28, 298.00],
  ["M9", 380.28, 302.00],
  ["M9", 380.28, 306.00],
  ["M9", 380.28, 344.00],
  ["M9", 380.28, 348.00],
  ["M9", 380.28, 352.00],
  ["M9", 380.28, 356.00],
  ["M9", 430.28, 44.00],
  ["M9", 430.28, 48.00],
  ["M9", 430.28, 52.00],
  ["M9", 430.28, 56.00],
  ["M9", 430.28, 94.00],
  ["M9", 430.28, 98.00],
  ["M9", 430.28, 102.00],
  ["M9", 430.28, 106.00],
  ["M9", 430.28, 144.00],
  ["M9", 430.28, 148.00],
  ["M9", 430.28, 152.00],
  ["M9", 430.28, 156.00],
  ["M9", 430.28, 194.00],
  ["M9", 430.28, 198.00],
  ["M9", 430.28, 202.00],
  ["M9", 430.28, 206.00],
  ["M9", 430.28, 244.00],
  ["M9", 430.28, 248.00],
  ["M9", 430.28, 252.00],
  ["M9", 430.28, 256.00],
  ["M9", 430.28, 294.00],
  ["M9", 430.28, 298.00],
  ["M9", 430.28, 302.00],
  ["M9", 430.28, 306.00],
  ["M9", 430.28, 344.00],
  ["M9", 430.28, 348.00],
  ["M9", 430.28, 352.00],
  ["M9", 430.28, 356.00],
  ["M9", 480.28, 44.00],
  ["M9", 480.28, 48.00],
  ["M9", 480.28, 52.00],
  ["M9", 480.28, 56.00],
  ["M9", 480.28, 94.00],
  ["M9", 480.28, 98.00],
  ["M9", 480.28, 102.00],
  ["M9", 480.28, 106.00],
  ["M9", 480.28, 144.00],
  ["M9", 480.28, 148.00],
  ["M9", 480.28, 152.00],
  ["M9", 480.28, 156.00],
  ["M9", 480.28, 194.00],
  ["M9", 480.28, 198.00],
  ["M9", 480.28, 202.00],
  ["M9", 480.28, 206.00],
  ["M9", 480.28, 244.00],
  ["M9", 480.28, 248.00],
  ["M9", 480.28, 252.00],
  ["M9", 480.28, 256.00],
  ["M9", 480.28, 294.00],
  ["M9", 480.28, 298.00],
  ["M9", 480.28, 302.00],
  ["M9", 480.28, 306.00],
  ["M9", 480.28, 344.00],
  ["M9", 480.28, 348.00],
  ["M9", 480.28, 352.00],
  ["M9", 480.28, 356.00],
  ["M9", 530.28, 44.00],
  ["M9", 530.28, 48.00],
  ["M9", 530.28, 52.00],
  ["M9", 530.28, 56.00],
  ["M9", 530.28, 94.00],
  ["M9", 530.28, 98.00],
  ["M9", 530.28, 102.00],
  ["M9", 530.28, 106.00],
  ["M9", 530.28, 144.00],
  ["M9", 530.28, 148.00],
  ["M9", 530.28, 152.00],
  ["M9", 530.28, 156.00],
  ["M9", 530.28, 194.00],
  ["M9", 530.28, 198.00],
  ["M9", 530.28, 202.00],
  ["M9", 530.28, 206.00],
  ["M9", 530.28, 244.00],
  ["M9", 530.28, 248.00],
  ["M9", 530.28, 252.00],
  ["M9", 530.28, 256.00],
  ["M9", 530.28, 294.00],
  ["M9", 530.28, 298.00],
  ["M9", 530.28, 302.00],
  ["M9", 530.28, 306.00],
  ["M9", 530.28, 344.00],
  ["M9", 530.28, 348.00],
  ["M9", 530.28, 352.00],
  ["M9", 530.28, 356.00],
]
# VDD: 96 bumps
# VSS: 77 bumps
