# Written by scripts/bump_sources.py: the assumed bumps of the top,
# four feed points on the M9 strap under each 16 um pad.
[power]
sources.VDD = [
  ["M9", 8.28, 19.00],
  ["M9", 8.28, 23.00],
  ["M9", 8.28, 27.00],
  ["M9", 8.28, 31.00],
  ["M9", 8.28, 69.00],
  ["M9", 8.28, 73.00],
  ["M9", 8.28, 77.00],
  ["M9", 8.28, 81.00],
  ["M9", 8.28, 119.00],
  ["M9", 8.28, 123.00],
  ["M9", 8.28, 127.00],
  ["M9", 8.28, 131.00],
  ["M9", 8.28, 169.00],
  ["M9", 8.28, 173.00],
  ["M9", 8.28, 177.00],
  ["M9", 8.28, 181.00],
  ["M9", 8.28, 219.00],
  ["M9", 8.28, 223.00],
  ["M9", 8.28, 227.00],
  ["M9", 8.28, 231.00],
  ["M9", 8.28, 269.00],
  ["M9", 8.28, 273.00],
  ["M9", 8.28, 277.00],
  ["M9", 8.28, 281.00],
  ["M9", 8.28, 319.00],
  ["M9", 8.28, 323.00],
  ["M9", 8.28, 327.00],
  ["M9", 8.28, 331.00],
  ["M9", 8.28, 369.00],
  ["M9", 8.28, 373.00],
  ["M9", 8.28, 377.00],
  ["M9", 8.28, 381.00],
  ["M9", 58.28, 19.00],
  ["M9", 58.28, 23.00],
  ["M9", 58.28, 27.00],
  ["M9", 58.28, 31.00],
  ["M9", 58.28, 69.00],
  ["M9", 58.28, 73.00],
  ["M9", 58.28, 77.00],
  ["M9", 58.28, 81.00],
  ["M9", 58.28, 119.00],
  ["M9", 58.28, 123.00],
  ["M9", 58.28, 127.00],
  ["M9", 58.28, 131.00],
  ["M9", 58.28, 169.00],
  ["M9", 58.28, 173.00],
  ["M9", 58.28, 177.00],
  ["M9", 58.28, 181.00],
  ["M9", 58.28, 219.00],
  ["M9", 58.28, 223.00],
  ["M9", 58.28, 227.00],
  ["M9", 58.28, 231.00],
  ["M9", 58.28, 269.00],
  ["M9", 58.28, 273.00],
  ["M9", 58.28, 277.00],
  ["M9", 58.28, 281.00],
  ["M9", 58.28, 319.00],
  ["M9", 58.28, 323.00],
  ["M9", 58.28, 327.00],
  ["M9", 58.28, 331.00],
  ["M9", 58.28, 369.00],
  ["M9", 58.28, 373.00],
  ["M9", 58.28, 377.00],
  ["M9", 58.28, 381.00],
  ["M9", 108.28, 19.00],
  ["M9", 108.28, 23.00],
  ["M9", 108.28, 27.00],
  ["M9", 108.28, 31.00],
  ["M9", 108.28, 69.00],
  ["M9", 108.28, 73.00],
  ["M9", 108.28, 77.00],
  ["M9", 108.28, 81.00],
  ["M9", 108.28, 119.00],
  ["M9", 108.28, 123.00],
  ["M9", 108.28, 127.00],
  ["M9", 108.28, 131.00],
  ["M9", 108.28, 169.00],
  ["M9", 108.28, 173.00],
  ["M9", 108.28, 177.00],
  ["M9", 108.28, 181.00],
  ["M9", 108.28, 219.00],
  ["M9", 108.28, 223.00],
  ["M9", 108.28, 227.00],
  ["M9", 108.28, 231.00],
  ["M9", 108.28, 269.00],
  ["M9", 108.28, 273.00],
  ["M9", 108.28, 277.00],
  ["M9", 108.28, 281.00],
  ["M9", 108.28, 319.00],
  ["M9", 108.28, 323.00],
  ["M9", 108.28, 327.00],
  ["M9", 108.28, 331.00],
  ["M9", 108.28, 369.00],
  ["M9", 108.28, 373.00],
  ["M9", 108.28, 377.00],
  ["M9", 108.28, 381.00],
  ["M9", 158.28, 19.00],
  ["M9", 158.28, 23.00],
  ["M9", 158.28, 27.00],
  ["M9", 158.28, 31.00],
  ["M9", 158.28, 69.00],
  ["M9", 158.28, 73.00],
  ["M9", 158.28, 77.00],
  ["M9", 158.28, 81.00],
  ["M9", 158.28, 119.00],
  ["M9", 158.28, 123.00],
  ["M9", 158.28, 127.00],
  ["M9", 158.28, 131.00],
  ["M9", 158.28, 169.00],
  ["M9", 158.28, 173.00],
  ["M9", 158.28, 177.00],
  ["M9", 158.28, 181.00],
  ["M9", 158.28, 219.00],
  ["M9", 158.28, 223.00],
  ["M9", 158.28, 227.00],
  ["M9", 158.28, 231.00],
  ["M9", 158.28, 269.00],
  ["M9", 158.28, 273.00],
  ["M9", 158.28, 277.00],
  ["M9", 158.28, 281.00],
  ["M9", 158.28, 319.00],
  ["M9", 158.28, 323.00],
  ["M9", 158.28, 327.00],
  ["M9", 158.28, 331.00],
  ["M9", 158.28, 369.00],
  ["M9", 158.28, 373.00],
  ["M9", 158.28, 377.00],
  ["M9", 158.28, 381.00],
  ["M9", 208.28, 19.00],
  ["M9", 208.28, 23.00],
  ["M9", 208.28, 27.00],
  ["M9", 208.28, 31.00],
  ["M9", 208.28, 69.00],
  ["M9", 208.28, 73.00],
  ["M9", 208.28, 77.00],
  ["M9", 208.28, 81.00],
  ["M9", 208.28, 119.00],
  ["M9", 208.28, 123.00],
  ["M9", 208.28, 127.00],
  ["M9", 208.28, 131.00],
  ["M9", 208.28, 169.00],
  ["M9", 208.28, 173.00],
  ["M9", 208.28, 177.00],
  ["M9", 208.28, 181.00],
  ["M9", 208.28, 219.00],
  ["M9", 208.28, 223.00],
  ["M9", 208.28, 227.00],
  ["M9", 208.28, 231.00],
  ["M9", 208.28, 269.00],
  ["M9", 208.28, 273.00],
  ["M9", 208.28, 277.00],
  ["M9", 208.28, 281.00],
  ["M9", 208.28, 319.00],
  ["M9", 208.28, 323.00],
  ["M9", 208.28, 327.00],
  ["M9", 208.28, 331.00],
  ["M9", 208.28, 369.00],
  ["M9", 208.28, 373.00],
  ["M9", 208.28, 377.00],
  ["M9", 208.28, 381.00],
  ["M9", 258.28, 19.00],
  ["M9", 258.28, 23.00],
  ["M9", 258.28, 27.00],
  ["M9", 258.28, 31.00],
  ["M9", 258.28, 69.00],
  ["M9", 258.28, 73.00],
  ["M9", 258.28, 77.00],
  ["M9", 258.28, 81.00],
  ["M9", 258.28, 119.00],
  ["M9", 258.28, 123.00],
  ["M9", 258.28, 127.00],
  ["M9", 258.28, 131.00],
  ["M9", 258.28, 169.00],
  ["M9", 258.28, 173.00],
  ["M9", 258.28, 177.00],
  ["M9", 258.28, 181.00],
  ["M9", 258.28, 219.00],
  ["M9", 258.28, 223.00],
  ["M9", 258.28, 227.00],
  ["M9", 258.28, 231.00],
  ["M9", 258.28, 269.00],
  ["M9", 258.28, 273.00],
  ["M9", 258.28, 277.00],
  ["M9", 258.28, 281.00],
  ["M9", 258.28, 319.00],
  ["M9", 258.28, 323.00],
  ["M9", 258.28, 327.00],
  ["M9", 258.28, 331.00],
  ["M9", 258.28, 369.00],
  ["M9", 258.28, 373.00],
  ["M9", 258.28, 377.00],
  ["M9", 258.28, 381.00],
  ["M9", 308.28, 19.00],
  ["M9", 308.28, 23.00],
  ["M9", 308.28, 27.00],
  ["M9", 308.28, 31.00],
  ["M9", 308.28, 69.00],
  ["M9", 308.28, 73.00],
  ["M9", 308.28, 77.00],
  ["M9", 308.28, 81.00],
  ["M9", 308.28, 119.00],
  ["M9", 308.28, 123.00],
  ["M9", 308.28, 127.00],
  ["M9", 308.28, 131.00],
  ["M9", 308.28, 169.00],
  ["M9", 308.28, 173.00],
  ["M9", 308.28, 177.00],
  ["M9", 308.28, 181.00],
  ["M9", 308.28, 219.00],
  ["M9", 308.28, 223.00],
  ["M9", 308.28, 227.00],
  ["M9", 308.28, 231.00],
  ["M9", 308.28, 269.00],
  ["M9", 308.28, 273.00],
  ["M9", 308.28, 277.00],
  ["M9", 308.28, 281.00],
  ["M9", 308.28, 319.00],
  ["M9", 308.28, 323.00],
  ["M9", 308.28, 327.00],
  ["M9", 308.28, 331.00],
  ["M9", 308.28, 369.00],
  ["M9", 308.28, 373.00],
  ["M9", 308.28, 377.00],
  ["M9", 308.28, 381.00],
  ["M9", 358.28, 19.00],
  ["M9", 358.28, 23.00],
  ["M9", 358.28, 27.00],
  ["M9", 358.28, 31.00],
  ["M9", 358.28, 69.00],
  ["M9", 358.28, 73.00],
  ["M9", 358.28, 77.00],
  ["M9", 358.28, 81.00],
  ["M9", 358.28, 119.00],
  ["M9", 358.28, 123.00],
  ["M9", 358.28, 127.00],
  ["M9", 358.28, 131.00],
  ["M9", 358.28, 169.00],
  ["M9", 358.28, 173.00],
  ["M9", 358.28, 177.00],
  ["M9", 358.28, 181.00],
  ["M9", 358.28, 219.00],
  ["M9", 358.28, 223.00],
  ["M9", 358.28, 227.00],
  ["M9", 358.28, 231.00],
  ["M9", 358.28, 269.00],
  ["M9", 358.28, 273.00],
  ["M9", 358.28, 277.00],
  ["M9", 358.28, 281.00],
  ["M9", 358.28, 319.00],
  ["M9", 358.28, 323.00],
  ["M9", 358.28, 327.00],
  ["M9", 358.28, 331.00],
  ["M9", 358.28, 369.00],
  ["M9", 358.28, 373.00],
  ["M9", 358.28, 377.00],
  ["M9", 358.28, 381.00],
  ["M9", 408.28, 19.00],
  ["M9", 408.28, 23.00],
  ["M9", 408.28, 27.00],
  ["M9", 408.28, 31.00],
  ["M9", 408.28, 69.00],
  ["M9", 408.28, 73.00],
  ["M9", 408.28, 77.00],
  ["M9", 408.28, 81.00],
  ["M9", 408.28, 119.00],
  ["M9", 408.28, 123.00],
  ["M9", 408.28, 127.00],
  ["M9", 408.28, 131.00],
  ["M9", 408.28, 169.00],
  ["M9", 408.28, 173.00],
  ["M9", 408.28, 177.00],
  ["M9", 408.28, 181.00],
  ["M9", 408.28, 219.00],
  ["M9", 408.28, 223.00],
  ["M9", 408.28, 227.00],
  ["M9", 408.28, 231.00],
  ["M9", 408.28, 269.00],
  ["M9", 408.28, 273.00],
  ["M9", 408.28, 277.00],
  ["M9", 408.28, 281.00],
  ["M9", 408.28, 319.00],
  ["M9", 408.28, 323.00],
  ["M9", 408.28, 327.00],
  ["M9", 408.28, 331.00],
  ["M9", 408.28, 369.00],
  ["M9", 408.28, 373.00],
  ["M9", 408.28, 377.00],
  ["M9", 408.28, 381.00],
  ["M9", 458.28, 19.00],
  ["M9", 458.28, 23.00],
  ["M9", 458.28, 27.00],
  ["M9", 458.28, 31.00],
  ["M9", 458.28, 69.00],
  ["M9", 458.28, 73.00],
  ["M9", 458.28, 77.00],
  ["M9", 458.28, 81.00],
  ["M9", 458.28, 119.00],
  ["M9", 458.28, 123.00],
  ["M9", 458.28, 127.00],
  ["M9", 458.28, 131.00],
  ["M9", 458.28, 169.00],
  ["M9", 458.28, 173.00],
  ["M9", 458.28, 177.00],
  ["M9", 458.28, 181.00],
  ["M9", 458.28, 219.00],
  ["M9", 458.28, 223.00],
  ["M9", 458.28, 227.00],
  ["M9", 458.28, 231.00],
  ["M9", 458.28, 269.00],
  ["M9", 458.28, 273.00],
  ["M9", 458.28, 277.00],
  ["M9", 458.28, 281.00],
  ["M9", 458.28, 319.00],
  ["M9", 458.28, 323.00],
  ["M9", 458.28, 327.00],
  ["M9", 458.28, 331.00],
  ["M9", 458.28, 369.00],
  ["M9", 458.28, 373.00],
  ["M9", 458.28, 377.00],
  ["M9", 458.28, 381.00],
  ["M9", 508.28, 19.00],
  ["M9", 508.28, 23.00],
  ["M9", 508.28, 27.00],
  ["M9", 508.28, 31.00],
  ["M9", 508.28, 69.00],
  ["M9", 508.28, 73.00],
  ["M9", 508.28, 77.00],
  ["M9", 508.28, 81.00],
  ["M9", 508.28, 119.00],
  ["M9", 508.28, 123.00],
  ["M9", 508.28, 127.00],
  ["M9", 508.28, 131.00],
  ["M9", 508.28, 169.00],
  ["M9", 508.28, 173.00],
  ["M9", 508.28, 177.00],
  ["M9", 508.28, 181.00],
  ["M9", 508.28, 219.00],
  ["M9", 508.28, 223.00],
  ["M9", 508.28, 227.00],
  ["M9", 508.28, 231.00],
  ["M9", 508.28, 269.00],
  ["M9", 508.28, 273.00],
  ["M9", 508.28, 277.00],
  ["M9", 508.28, 281.00],
  ["M9", 508.28, 319.00],
  ["M9", 508.28, 323.00],
  ["M9", 508.28, 327.00],
  ["M9", 508.28, 331.00],
  ["M9", 508.28, 369.00],
  ["M9", 508.28, 373.00],
  ["M9", 508.28, 377.00],
  ["M9", 508.28, 381.00],
  ["M9", 558.28, 19.00],
  ["M9", 558.28, 23.00],
  ["M9", 558.28, 27.00],
  ["M9", 558.28, 31.00],
  ["M9", 558.28, 69.00],
  ["M9", 558.28, 73.00],
  ["M9", 558.28, 77.00],
  ["M9", 558.28, 81.00],
  ["M9", 558.28, 119.00],
  ["M9", 558.28, 123.00],
  ["M9", 558.28, 127.00],
  ["M9", 558.28, 131.00],
  ["M9", 558.28, 169.00],
  ["M9", 558.28, 173.00],
  ["M9", 558.28, 177.00],
  ["M9", 558.28, 181.00],
  ["M9", 558.28, 219.00],
  ["M9", 558.28, 223.00],
  ["M9", 558.28, 227.00],
  ["M9", 558.28, 231.00],
  ["M9", 558.28, 269.00],
  ["M9", 558.28, 273.00],
  ["M9", 558.28, 277.00],
  ["M9", 558.28, 281.00],
  ["M9", 558.28, 319.00],
  ["M9", 558.28, 323.00],
  ["M9", 558.28, 327.00],
  ["M9", 558.28, 331.00],
  ["M9", 558.28, 369.00],
  ["M9", 558.28, 373.00],
  ["M9", 558.28, 377.00],
  ["M9", 558.28, 381.00],
]
sources.VSS = [
  ["M9", 30.08, 44.00],
  ["M9", 30.08, 48.00],
  ["M9", 30.08, 52.00],
  ["M9", 30.08, 56.00],
  ["M9", 30.08, 94.00],
  ["M9", 30.08, 98.00],
  ["M9", 30.08, 102.00],
  ["M9", 30.08, 106.00],
  ["M9", 30.08, 144.00],
  ["M9", 30.08, 148.00],
  ["M9", 30.08, 152.00],
  ["M9", 30.08, 156.00],
  ["M9", 30.08, 194.00],
  ["M9", 30.08, 198.00],
  ["M9", 30.08, 202.00],
  ["M9", 30.08, 206.00],
  ["M9", 30.08, 244.00],
  ["M9", 30.08, 248.00],
  ["M9", 30.08, 252.00],
  ["M9", 30.08, 256.00],
  ["M9", 30.08, 294.00],
  ["M9", 30.08, 298.00],
  ["M9", 30.08, 302.00],
  ["M9", 30.08, 306.00],
  ["M9", 30.08, 344.00],
  ["M9", 30.08, 348.00],
  ["M9", 30.08, 352.00],
  ["M9", 30.08, 356.00],
  ["M9", 80.08, 44.00],
  ["M9", 80.08, 48.00],
  ["M9", 80.08, 52.00],
  ["M9", 80.08, 56.00],
  ["M9", 80.08, 94.00],
  ["M9", 80.08, 98.00],
  ["M9", 80.08, 102.00],
  ["M9", 80.08, 106.00],
  ["M9", 80.08, 144.00],
  ["M9", 80.08, 148.00],
  ["M9", 80.08, 152.00],
  ["M9", 80.08, 156.00],
  ["M9", 80.08, 194.00],
  ["M9", 80.08, 198.00],
  ["M9", 80.08, 202.00],
  ["M9", 80.08, 206.00],
  ["M9", 80.08, 244.00],
  ["M9", 80.08, 248.00],
  ["M9", 80.08, 252.00],
  ["M9", 80.08, 256.00],
  ["M9", 80.08, 294.00],
  ["M9", 80.08, 298.00],
  ["M9", 80.08, 302.00],
  ["M9", 80.08, 306.00],
  ["M9", 80.08, 344.00],
  ["M9", 80.08, 348.00],
  ["M9", 80.08, 352.00],
  ["M9", 80.08, 356.00],
  ["M9", 130.08, 44.00],
  ["M9", 130.08, 48.00],
  ["M9", 130.08, 52.00],
  ["M9", 130.08, 56.00],
  ["M9", 130.08, 94.00],
  ["M9", 130.08, 98.00],
  ["M9", 130.08, 102.00],
  ["M9", 130.08, 106.00],
  ["M9", 130.08, 144.00],
  ["M9", 130.08, 148.00],
  ["M9", 130.08, 152.00],
  ["M9", 130.08, 156.00],
  ["M9", 130.08, 194.00],
  ["M9", 130.08, 198.00],
  ["M9", 130.08, 202.00],
  ["M9", 130.08, 206.00],
  ["M9", 130.08, 244.00],
  ["M9", 130.08, 248.00],
  ["M9", 130.08, 252.00],
  ["M9", 130.08, 256.00],
  ["M9", 130.08, 294.00],
  ["M9", 130.08, 298.00],
  ["M9", 130.08, 302.00],
  ["M9", 130.08, 306.00],
  ["M9", 130.08, 344.00],
  ["M9", 130.08, 348.00],
  ["M9", 130.08, 352.00],
  ["M9", 130.08, 356.00],
  ["M9", 180.08, 44.00],
  ["M9", 180.08, 48.00],
  ["M9", 180.08, 52.00],
  ["M9", 180.08, 56.00],
  ["M9", 180.08, 94.00],
  ["M9", 180.08, 98.00],
  ["M9", 180.08, 102.00],
  ["M9", 180.08, 106.00],
  ["M9", 180.08, 144.00],
  ["M9", 180.08, 148.00],
  ["M9", 180.08, 152.00],
  ["M9", 180.08, 156.00],
  ["M9", 180.08, 194.00],
  ["M9", 180.08, 198.00],
  ["M9", 180.08, 202.00],
  ["M9", 180.08, 206.00],
  ["M9", 180.08, 244.00],
  ["M9", 180.08, 248.00],
  ["M9", 180.08, 252.00],
  ["M9", 180.08, 256.00],
  ["M9", 180.08, 294.00],
  ["M9", 180.08, 298.00],
  ["M9", 180.08, 302.00],
  ["M9", 180.08, 306.00],
  ["M9", 180.08, 344.00],
  ["M9", 180.08, 348.00],
  ["M9", 180.08, 352.00],
  ["M9", 180.08, 356.00],
  ["M9", 230.08, 44.00],
  ["M9", 230.08, 48.00],
  ["M9", 230.08, 52.00],
  ["M9", 230.08, 56.00],
  ["M9", 230.08, 94.00],
  ["M9", 230.08, 98.00],
  ["M9", 230.08, 102.00],
  ["M9", 230.08, 106.00],
  ["M9", 230.08, 144.00],
  ["M9", 230.08, 148.00],
  ["M9", 230.08, 152.00],
  ["M9", 230.08, 156.00],
  ["M9", 230.08, 194.00],
  ["M9", 230.08, 198.00],
  ["M9", 230.08, 202.00],
  ["M9", 230.08, 206.00],
  ["M9", 230.08, 244.00],
  ["M9", 230.08, 248.00],
  ["M9", 230.08, 252.00],
  ["M9", 230.08, 256.00],
  ["M9", 230.08, 294.00],
  ["M9", 230.08, 298.00],
  ["M9", 230.08, 302.00],
  ["M9", 230.08, 306.00],
  ["M9", 230.08, 344.00],
  ["M9", 230.08, 348.00],
  ["M9", 230.08, 352.00],
  ["M9", 230.08, 356.00],
  ["M9", 280.08, 44.00],
  ["M9", 280.08, 48.00],
  ["M9", 280.08, 52.00],
  ["M9", 280.08, 56.00],
  ["M9", 280.08, 94.00],
  ["M9", 280.08, 98.00],
  ["M9", 280.08, 102.00],
  ["M9", 280.08, 106.00],
  ["M9", 280.08, 144.00],
  ["M9", 280.08, 148.00],
  ["M9", 280.08, 152.00],
  ["M9", 280.08, 156.00],
  ["M9", 280.08, 194.00],
  ["M9", 280.08, 198.00],
  ["M9", 280.08, 202.00],
  ["M9", 280.08, 206.00],
  ["M9", 280.08, 244.00],
  ["M9", 280.08, 248.00],
  ["M9", 280.08, 252.00],
  ["M9", 280.08, 256.00],
  ["M9", 280.08, 294.00],
  ["M9", 280.08, 298.00],
  ["M9", 280.08, 302.00],
  ["M9", 280.08, 306.00],
  ["M9", 280.08, 344.00],
  ["M9", 280.08, 348.00],
  ["M9", 280.08, 352.00],
  ["M9", 280.08, 356.00],
  ["M9", 330.08, 44.00],
  ["M9", 330.08, 48.00],
  ["M9", 330.08, 52.00],
  ["M9", 330.08, 56.00],
  ["M9", 330.08, 94.00],
  ["M9", 330.08, 98.00],
  ["M9", 330.08, 102.00],
  ["M9", 330.08, 106.00],
  ["M9", 330.08, 144.00],
  ["M9", 330.08, 148.00],
  ["M9", 330.08, 152.00],
  ["M9", 330.08, 156.00],
  ["M9", 330.08, 194.00],
  ["M9", 330.08, 198.00],
  ["M9", 330.08, 202.00],
  ["M9", 330.08, 206.00],
  ["M9", 330.08, 244.00],
  ["M9", 330.08, 248.00],
  ["M9", 330.08, 252.00],
  ["M9", 330.08, 256.00],
  ["M9", 330.08, 294.00],
  ["M9", 330.08, 298.00],
  ["M9", 330.08, 302.00],
  ["M9", 330.08, 306.00],
  ["M9", 330.08, 344.00],
  ["M9", 330.08, 348.00],
  ["M9", 330.08, 352.00],
  ["M9", 330.08, 356.00],
  ["M9", 380.08, 44.00],
  ["M9", 380.08, 48.00],
  ["M9", 380.08, 52.00],
  ["M9", 380.08, 56.00],
  ["M9", 380.08, 94.00],
  ["M9", 380.08, 98.00],
  ["M9", 380.08, 102.00],
  ["M9", 380.08, 106.00],
  ["M9", 380.08, 144.00],
  ["M9", 380.08, 148.00],
  ["M9", 380.08, 152.00],
  ["M9", 380.08, 156.00],
  ["M9", 380.08, 194.00],
  ["M9", 380.08, 198.00],
  ["M9", 380.08, 202.00],
  ["M9", 380.08, 206.00],
  ["M9", 380.08, 244.00],
  ["M9", 380.08, 248.00],
  ["M9", 380.08, 252.00],
  ["M9", 380.08, 256.00],
  ["M9", 380.08, 294.00],
  ["M9", 380.08, 298.00],
  ["M9", 380.08, 302.00],
  ["M9", 380.08, 306.00],
  ["M9", 380.08, 344.00],
  ["M9", 380.08, 348.00],
  ["M9", 380.08, 352.00],
  ["M9", 380.08, 356.00],
  ["M9", 430.08, 44.00],
  ["M9", 430.08, 48.00],
  ["M9", 430.08, 52.00],
  ["M9", 430.08, 56.00],
  ["M9", 430.08, 94.00],
  ["M9", 430.08, 98.00],
  ["M9", 430.08, 102.00],
  ["M9", 430.08, 106.00],
  ["M9", 430.08, 144.00],
  ["M9", 430.08, 148.00],
  ["M9", 430.08, 152.00],
  ["M9", 430.08, 156.00],
  ["M9", 430.08, 194.00],
  ["M9", 430.08, 198.00],
  ["M9", 430.08, 202.00],
  ["M9", 430.08, 206.00],
  ["M9", 430.08, 244.00],
  ["M9", 430.08, 248.00],
  ["M9", 430.08, 252.00],
  ["M9", 430.08, 256.00],
  ["M9", 430.08, 294.00],
  ["M9", 430.08, 298.00],
  ["M9", 430.08, 302.00],
  ["M9", 430.08, 306.00],
  ["M9", 430.08, 344.00],
  ["M9", 430.08, 348.00],
  ["M9", 430.08, 352.00],
  ["M9", 430.08, 356.00],
  ["M9", 480.08, 44.00],
  ["M9", 480.08, 48.00],
  ["M9", 480.08, 52.00],
  ["M9", 480.08, 56.00],
  ["M9", 480.08, 94.00],
  ["M9", 480.08, 98.00],
  ["M9", 480.08, 102.00],
  ["M9", 480.08, 106.00],
  ["M9", 480.08, 144.00],
  ["M9", 480.08, 148.00],
  ["M9", 480.08, 152.00],
  ["M9", 480.08, 156.00],
  ["M9", 480.08, 194.00],
  ["M9", 480.08, 198.00],
  ["M9", 480.08, 202.00],
  ["M9", 480.08, 206.00],
  ["M9", 480.08, 244.00],
  ["M9", 480.08, 248.00],
  ["M9", 480.08, 252.00],
  ["M9", 480.08, 256.00],
  ["M9", 480.08, 294.00],
  ["M9", 480.08, 298.00],
  ["M9", 480.08, 302.00],
  ["M9", 480.08, 306.00],
  ["M9", 480.08, 344.00],
  ["M9", 480.08, 348.00],
  ["M9", 480.08, 352.00],
  ["M9", 480.08, 356.00],
  ["M9", 530.08, 44.00],
  ["M9", 530.08, 48.00],
  ["M9", 530.08, 52.00],
  ["M9", 530.08, 56.00],
  ["M9", 530.08, 94.00],
  ["M9", 530.08, 98.00],
  ["M9", 530.08, 102.00],
  ["M9", 530.08, 106.00],
  ["M9", 530.08, 144.00],
  ["M9", 530.08, 148.00],
  ["M9", 530.08, 152.00],
  ["M9", 530.08, 156.00],
  ["M9", 530.08, 194.00],
  ["M9", 530.08, 198.00],
  ["M9", 530.08, 202.00],
  ["M9", 530.08, 206.00],
  ["M9", 530.08, 244.00],
  ["M9", 530.08, 248.00],
  ["M9", 530.08, 252.00],
  ["M9", 530.08, 256.00],
  ["M9", 530.08, 294.00],
  ["M9", 530.08, 298.00],
  ["M9", 530.08, 302.00],
  ["M9", 530.08, 306.00],
  ["M9", 530.08, 344.00],
  ["M9", 530.08, 348.00],
  ["M9", 530.08, 352.00],
  ["M9", 530.08, 356.00],
]
# VDD: 96 bumps
# VSS: 77 bumps
