[power]
sources.VDD = [
  ["M9", 14.000, 7.790],
  ["M9", 14.000, 9.790],
  ["M9", 14.000, 11.790],
  ["M9", 14.000, 13.790],
  ["M9", 14.000, 15.790],
  ["M9", 14.000, 17.790],
  ["M9", 14.000, 19.790],
  ["M9", 14.000, 21.790],
  ["M9", 6.000, 7.790],
  ["M9", 6.000, 9.790],
  ["M9", 6.000, 11.790],
  ["M9", 6.000, 13.790],
  ["M9", 6.000, 15.790],
  ["M9", 6.000, 17.790],
  ["M9", 6.000, 19.790],
  ["M9", 6.000, 21.790],
  ["M9", 14.000, 55.790],
  ["M9", 14.000, 57.790],
  ["M9", 14.000, 59.790],
  ["M9", 14.000, 61.790],
  ["M9", 14.000, 63.790],
  ["M9", 14.000, 65.790],
  ["M9", 14.000, 67.790],
  ["M9", 14.000, 69.790],
  ["M9", 14.000, 71.790],
  ["M9", 6.000, 55.790],
  ["M9", 6.000, 57.790],
  ["M9", 6.000, 59.790],
  ["M9", 6.000, 61.790],
  ["M9", 6.000, 63.790],
  ["M9", 6.000, 65.790],
  ["M9", 6.000, 67.790],
  ["M9", 6.000, 69.790],
  ["M9", 6.000, 71.790],
  ["M9", 14.000, 105.790],
  ["M9", 14.000, 107.790],
  ["M9", 14.000, 109.790],
  ["M9", 14.000, 111.790],
  ["M9", 14.000, 113.790],
  ["M9", 14.000, 115.790],
  ["M9", 14.000, 117.790],
  ["M9", 14.000, 119.790],
  ["M9", 14.000, 121.790],
  ["M9", 6.000, 105.790],
  ["M9", 6.000, 107.790],
  ["M9", 6.000, 109.790],
  ["M9", 6.000, 111.790],
  ["M9", 6.000, 113.790],
  ["M9", 6.000, 115.790],
  ["M9", 6.000, 117.790],
  ["M9", 6.000, 119.790],
  ["M9", 6.000, 121.790],
  ["M9", 14.000, 155.790],
  ["M9", 14.000, 157.790],
  ["M9", 14.000, 159.790],
  ["M9", 14.000, 161.790],
  ["M9", 14.000, 163.790],
  ["M9", 14.000, 165.790],
  ["M9", 14.000, 167.790],
  ["M9", 14.000, 169.790],
  ["M9", 14.000, 171.790],
  ["M9", 6.000, 155.790],
  ["M9", 6.000, 157.790],
  ["M9", 6.000, 159.790],
  ["M9", 6.000, 161.790],
  ["M9", 6.000, 163.790],
  ["M9", 6.000, 165.790],
  ["M9", 6.000, 167.790],
  ["M9", 6.000, 169.790],
  ["M9", 6.000, 171.790],
  ["M9", 14.000, 205.790],
  ["M9", 14.000, 207.790],
  ["M9", 14.000, 209.790],
  ["M9", 14.000, 211.790],
  ["M9", 14.000, 213.790],
  ["M9", 14.000, 215.790],
  ["M9", 14.000, 217.790],
  ["M9", 14.000, 219.790],
  ["M9", 14.000, 221.790],
  ["M9", 6.000, 205.790],
  ["M9", 6.000, 207.790],
  ["M9", 6.000, 209.790],
  ["M9", 6.000, 211.790],
  ["M9", 6.000, 213.790],
  ["M9", 6.000, 215.790],
  ["M9", 6.000, 217.790],
  ["M9", 6.000, 219.790],
  ["M9", 6.000, 221.790],
  ["M9", 14.000, 255.790],
  ["M9", 14.000, 257.790],
  ["M9", 14.000, 259.790],
  ["M9", 14.000, 261.790],
  ["M9", 14.000, 263.790],
  ["M9", 14.000, 265.790],
  ["M9", 14.000, 267.790],
  ["M9", 14.000, 269.790],
  ["M9", 14.000, 271.790],
  ["M9", 6.000, 255.790],
  ["M9", 6.000, 257.790],
  ["M9", 6.000, 259.790],
  ["M9", 6.000, 261.790],
  ["M9", 6.000, 263.790],
  ["M9", 6.000, 265.790],
  ["M9", 6.000, 267.790],
  ["M9", 6.000, 269.790],
  ["M9", 6.000, 271.790],
  ["M9", 14.000, 305.790],
  ["M9", 14.000, 307.790],
  ["M9", 14.000, 309.790],
  ["M9", 14.000, 311.790],
  ["M9", 14.000, 313.790],
  ["M9", 14.000, 315.790],
  ["M9", 14.000, 317.790],
  ["M9", 14.000, 319.790],
  ["M9", 14.000, 321.790],
  ["M9", 6.000, 305.790],
  ["M9", 6.000, 307.790],
  ["M9", 6.000, 309.790],
  ["M9", 6.000, 311.790],
  ["M9", 6.000, 313.790],
  ["M9", 6.000, 315.790],
  ["M9", 6.000, 317.790],
  ["M9", 6.000, 319.790],
  ["M9", 6.000, 321.790],
  ["M9", 14.000, 355.790],
  ["M9", 14.000, 357.790],
  ["M9", 14.000, 359.790],
  ["M9", 14.000, 361.790],
  ["M9", 14.000, 363.790],
  ["M9", 14.000, 365.790],
  ["M9", 14.000, 367.790],
  ["M9", 14.000, 369.790],
  ["M9", 14.000, 371.790],
  ["M9", 6.000, 355.790],
  ["M9", 6.000, 357.790],
  ["M9", 6.000, 359.790],
  ["M9", 6.000, 361.790],
  ["M9", 6.000, 363.790],
  ["M9", 6.000, 365.790],
  ["M9", 6.000, 367.790],
  ["M9", 6.000, 369.790],
  ["M9", 6.000, 371.790],
  ["M9", 14.000, 405.790],
  ["M9", 14.000, 407.790],
  ["M9", 14.000, 409.790],
  ["M9", 14.000, 411.790],
  ["M9", 14.000, 413.790],
  ["M9", 14.000, 415.790],
  ["M9", 14.000, 417.790],
  ["M9", 14.000, 419.790],
  ["M9", 14.000, 421.790],
  ["M9", 6.000, 405.790],
  ["M9", 6.000, 407.790],
  ["M9", 6.000, 409.790],
  ["M9", 6.000, 411.790],
  ["M9", 6.000, 413.790],
  ["M9", 6.000, 415.790],
  ["M9", 6.000, 417.790],
  ["M9", 6.000, 419.790],
  ["M9", 6.000, 421.790],
  ["M9", 14.000, 455.790],
  ["M9", 14.000, 457.790],
  ["M9", 14.000, 459.790],
  ["M9", 14.000, 461.790],
  ["M9", 14.000, 463.790],
  ["M9", 14.000, 465.790],
  ["M9", 14.000, 467.790],
  ["M9", 14.000, 469.790],
  ["M9", 14.000, 471.790],
  ["M9", 6.000, 455.790],
  ["M9", 6.000, 457.790],
  ["M9", 6.000, 459.790],
  ["M9", 6.000, 461.790],
  ["M9", 6.000, 463.790],
  ["M9", 6.000, 465.790],
  ["M9", 6.000, 467.790],
  ["M9", 6.000, 469.790],
  ["M9", 6.000, 471.790],
  ["M9", 14.000, 505.790],
  ["M9", 14.000, 507.790],
  ["M9", 14.000, 509.790],
  ["M9", 14.000, 511.790],
  ["M9", 14.000, 513.790],
  ["M9", 14.000, 515.790],
  ["M9", 14.000, 517.790],
  ["M9", 6.000, 505.790],
  ["M9", 6.000, 507.790],
  ["M9", 6.000, 509.790],
  ["M9", 6.000, 511.790],
  ["M9", 6.000, 513.790],
  ["M9", 6.000, 515.790],
  ["M9", 6.000, 517.790],
  ["M9", 62.000, 7.790],
  ["M9", 62.000, 9.790],
  ["M9", 62.000, 11.790],
  ["M9", 62.000, 13.790],
  ["M9", 62.000, 15.790],
  ["M9", 62.000, 17.790],
  ["M9", 62.000, 19.790],
  ["M9", 62.000, 21.790],
  ["M9", 54.000, 7.790],
  ["M9", 54.000, 9.790],
  ["M9", 54.000, 11.790],
  ["M9", 54.000, 13.790],
  ["M9", 54.000, 15.790],
  ["M9", 54.000, 17.790],
  ["M9", 54.000, 19.790],
  ["M9", 54.000, 21.790],
  ["M9", 62.000, 55.790],
  ["M9", 62.000, 57.790],
  ["M9", 62.000, 59.790],
  ["M9", 62.000, 61.790],
  ["M9", 62.000, 63.790],
  ["M9", 62.000, 65.790],
  ["M9", 62.000, 67.790],
  ["M9", 62.000, 69.790],
  ["M9", 62.000, 71.790],
  ["M9", 54.000, 55.790],
  ["M9", 54.000, 57.790],
  ["M9", 54.000, 59.790],
  ["M9", 54.000, 61.790],
  ["M9", 54.000, 63.790],
  ["M9", 54.000, 65.790],
  ["M9", 54.000, 67.790],
  ["M9", 54.000, 69.790],
  ["M9", 54.000, 71.790],
  ["M9", 62.000, 105.790],
  ["M9", 62.000, 107.790],
  ["M9", 62.000, 109.790],
  ["M9", 62.000, 111.790],
  ["M9", 62.000, 113.790],
  ["M9", 62.000, 115.790],
  ["M9", 62.000, 117.790],
  ["M9", 62.000, 119.790],
  ["M9", 62.000, 121.790],
  ["M9", 54.000, 105.790],
  ["M9", 54.000, 107.790],
  ["M9", 54.000, 109.790],
  ["M9", 54.000, 111.790],
  ["M9", 54.000, 113.790],
  ["M9", 54.000, 115.790],
  ["M9", 54.000, 117.790],
  ["M9", 54.000, 119.790],
  ["M9", 54.000, 121.790],
  ["M9", 62.000, 155.790],
  ["M9", 62.000, 157.790],
  ["M9", 62.000, 159.790],
  ["M9", 62.000, 161.790],
  ["M9", 62.000, 163.790],
  ["M9", 62.000, 165.790],
  ["M9", 62.000, 167.790],
  ["M9", 62.000, 169.790],
  ["M9", 62.000, 171.790],
  ["M9", 54.000, 155.790],
  ["M9", 54.000, 157.790],
  ["M9", 54.000, 159.790],
  ["M9", 54.000, 161.790],
  ["M9", 54.000, 163.790],
  ["M9", 54.000, 165.790],
  ["M9", 54.000, 167.790],
  ["M9", 54.000, 169.790],
  ["M9", 54.000, 171.790],
  ["M9", 62.000, 205.790],
  ["M9", 62.000, 207.790],
  ["M9", 62.000, 209.790],
  ["M9", 62.000, 211.790],
  ["M9", 62.000, 213.790],
  ["M9", 62.000, 215.790],
  ["M9", 62.000, 217.790],
  ["M9", 62.000, 219.790],
  ["M9", 62.000, 221.790],
  ["M9", 54.000, 205.790],
  ["M9", 54.000, 207.790],
  ["M9", 54.000, 209.790],
  ["M9", 54.000, 211.790],
  ["M9", 54.000, 213.790],
  ["M9", 54.000, 215.790],
  ["M9", 54.000, 217.790],
  ["M9", 54.000, 219.790],
  ["M9", 54.000, 221.790],
  ["M9", 62.000, 255.790],
  ["M9", 62.000, 257.790],
  ["M9", 62.000, 259.790],
  ["M9", 62.000, 261.790],
  ["M9", 62.000, 263.790],
  ["M9", 62.000, 265.790],
  ["M9", 62.000, 267.790],
  ["M9", 62.000, 269.790],
  ["M9", 62.000, 271.790],
  ["M9", 54.000, 255.790],
  ["M9", 54.000, 257.790],
  ["M9", 54.000, 259.790],
  ["M9", 54.000, 261.790],
  ["M9", 54.000, 263.790],
  ["M9", 54.000, 265.790],
  ["M9", 54.000, 267.790],
  ["M9", 54.000, 269.790],
  ["M9", 54.000, 271.790],
  ["M9", 62.000, 305.790],
  ["M9", 62.000, 307.790],
  ["M9", 62.000, 309.790],
  ["M9", 62.000, 311.790],
  ["M9", 62.000, 313.790],
  ["M9", 62.000, 315.790],
  ["M9", 62.000, 317.790],
  ["M9", 62.000, 319.790],
  ["M9", 62.000, 321.790],
  ["M9", 54.000, 305.790],
  ["M9", 54.000, 307.790],
  ["M9", 54.000, 309.790],
  ["M9", 54.000, 311.790],
  ["M9", 54.000, 313.790],
  ["M9", 54.000, 315.790],
  ["M9", 54.000, 317.790],
  ["M9", 54.000, 319.790],
  ["M9", 54.000, 321.790],
  ["M9", 62.000, 355.790],
  ["M9", 62.000, 357.790],
  ["M9", 62.000, 359.790],
  ["M9", 62.000, 361.790],
  ["M9", 62.000, 363.790],
  ["M9", 62.000, 365.790],
  ["M9", 62.000, 367.790],
  ["M9", 62.000, 369.790],
  ["M9", 62.000, 371.790],
  ["M9", 54.000, 355.790],
  ["M9", 54.000, 357.790],
  ["M9", 54.000, 359.790],
  ["M9", 54.000, 361.790],
  ["M9", 54.000, 363.790],
  ["M9", 54.000, 365.790],
  ["M9", 54.000, 367.790],
  ["M9", 54.000, 369.790],
  ["M9", 54.000, 371.790],
  ["M9", 62.000, 405.790],
  ["M9", 62.000, 407.790],
  ["M9", 62.000, 409.790],
  ["M9", 62.000, 411.790],
  ["M9", 62.000, 413.790],
  ["M9", 62.000, 415.790],
  ["M9", 62.000, 417.790],
  ["M9", 62.000, 419.790],
  ["M9", 62.000, 421.790],
  ["M9", 54.000, 405.790],
  ["M9", 54.000, 407.790],
  ["M9", 54.000, 409.790],
  ["M9", 54.000, 411.790],
  ["M9", 54.000, 413.790],
  ["M9", 54.000, 415.790],
  ["M9", 54.000, 417.790],
  ["M9", 54.000, 419.790],
  ["M9", 54.000, 421.790],
  ["M9", 62.000, 455.790],
  ["M9", 62.000, 457.790],
  ["M9", 62.000, 459.790],
  ["M9", 62.000, 461.790],
  ["M9", 62.000, 463.790],
  ["M9", 62.000, 465.790],
  ["M9", 62.000, 467.790],
  ["M9", 62.000, 469.790],
  ["M9", 62.000, 471.790],
  ["M9", 54.000, 455.790],
  ["M9", 54.000, 457.790],
  ["M9", 54.000, 459.790],
  ["M9", 54.000, 461.790],
  ["M9", 54.000, 463.790],
  ["M9", 54.000, 465.790],
  ["M9", 54.000, 467.790],
  ["M9", 54.000, 469.790],
  ["M9", 54.000, 471.790],
  ["M9", 62.000, 505.790],
  ["M9", 62.000, 507.790],
  ["M9", 62.000, 509.790],
  ["M9", 62.000, 511.790],
  ["M9", 62.000, 513.790],
  ["M9", 62.000, 515.790],
  ["M9", 62.000, 517.790],
  ["M9", 54.000, 505.790],
  ["M9", 54.000, 507.790],
  ["M9", 54.000, 509.790],
  ["M9", 54.000, 511.790],
  ["M9", 54.000, 513.790],
  ["M9", 54.000, 515.790],
  ["M9", 54.000, 517.790],
  ["M9", 118.000, 7.790],
  ["M9", 118.000, 9.790],
  ["M9", 118.000, 11.790],
  ["M9", 118.000, 13.790],
  ["M9", 118.000, 15.790],
  ["M9", 118.000, 17.790],
  ["M9", 118.000, 19.790],
  ["M9", 118.000, 21.790],
  ["M9", 110.000, 7.790],
  ["M9", 110.000, 9.790],
  ["M9", 110.000, 11.790],
  ["M9", 110.000, 13.790],
  ["M9", 110.000, 15.790],
  ["M9", 110.000, 17.790],
  ["M9", 110.000, 19.790],
  ["M9", 110.000, 21.790],
  ["M9", 118.000, 55.790],
  ["M9", 118.000, 57.790],
  ["M9", 118.000, 59.790],
  ["M9", 118.000, 61.790],
  ["M9", 118.000, 63.790],
  ["M9", 118.000, 65.790],
  ["M9", 118.000, 67.790],
  ["M9", 118.000, 69.790],
  ["M9", 118.000, 71.790],
  ["M9", 110.000, 55.790],
  ["M9", 110.000, 57.790],
  ["M9", 110.000, 59.790],
  ["M9", 110.000, 61.790],
  ["M9", 110.000, 63.790],
  ["M9", 110.000, 65.790],
  ["M9", 110.000, 67.790],
  ["M9", 110.000, 69.790],
  ["M9", 110.000, 71.790],
  ["M9", 118.000, 105.790],
  ["M9", 118.000, 107.790],
  ["M9", 118.000, 109.790],
  ["M9", 118.000, 111.790],
  ["M9", 118.000, 113.790],
  ["M9", 118.000, 115.790],
  ["M9", 118.000, 117.790],
  ["M9", 118.000, 119.790],
  ["M9", 118.000, 121.790],
  ["M9", 110.000, 105.790],
  ["M9", 110.000, 107.790],
  ["M9", 110.000, 109.790],
  ["M9", 110.000, 111.790],
  ["M9", 110.000, 113.790],
  ["M9", 110.000, 115.790],
  ["M9", 110.000, 117.790],
  ["M9", 110.000, 119.790],
  ["M9", 110.000, 121.790],
  ["M9", 118.000, 155.790],
  ["M9", 118.000, 157.790],
  ["M9", 118.000, 159.790],
  ["M9", 118.000, 161.790],
  ["M9", 118.000, 163.790],
  ["M9", 118.000, 165.790],
  ["M9", 118.000, 167.790],
  ["M9", 118.000, 169.790],
  ["M9", 118.000, 171.790],
  ["M9", 110.000, 155.790],
  ["M9", 110.000, 157.790],
  ["M9", 110.000, 159.790],
  ["M9", 110.000, 161.790],
  ["M9", 110.000, 163.790],
  ["M9", 110.000, 165.790],
  ["M9", 110.000, 167.790],
  ["M9", 110.000, 169.790],
  ["M9", 110.000, 171.790],
  ["M9", 118.000, 205.790],
  ["M9", 118.000, 207.790],
  ["M9", 118.000, 209.790],
  ["M9", 118.000, 211.790],
  ["M9", 118.000, 213.790],
  ["M9", 118.000, 215.790],
  ["M9", 118.000, 217.790],
  ["M9", 118.000, 219.790],
  ["M9", 118.000, 221.790],
  ["M9", 110.000, 205.790],
  ["M9", 110.000, 207.790],
  ["M9", 110.000, 209.790],
  ["M9", 110.000, 211.790],
  ["M9", 110.000, 213.790],
  ["M9", 110.000, 215.790],
  ["M9", 110.000, 217.790],
  ["M9", 110.000, 219.790],
  ["M9", 110.000, 221.790],
  ["M9", 118.000, 255.790],
  ["M9", 118.000, 257.790],
  ["M9", 118.000, 259.790],
  ["M9", 118.000, 261.790],
  ["M9", 118.000, 263.790],
  ["M9", 118.000, 265.790],
  ["M9", 118.000, 267.790],
  ["M9", 118.000, 269.790],
  ["M9", 118.000, 271.790],
  ["M9", 110.000, 255.790],
  ["M9", 110.000, 257.790],
  ["M9", 110.000, 259.790],
  ["M9", 110.000, 261.790],
  ["M9", 110.000, 263.790],
  ["M9", 110.000, 265.790],
  ["M9", 110.000, 267.790],
  ["M9", 110.000, 269.790],
  ["M9", 110.000, 271.790],
  ["M9", 118.000, 305.790],
  ["M9", 118.000, 307.790],
  ["M9", 118.000, 309.790],
  ["M9", 118.000, 311.790],
  ["M9", 118.000, 313.790],
  ["M9", 118.000, 315.790],
  ["M9", 118.000, 317.790],
  ["M9", 118.000, 319.790],
  ["M9", 118.000, 321.790],
  ["M9", 110.000, 305.790],
  ["M9", 110.000, 307.790],
  ["M9", 110.000, 309.790],
  ["M9", 110.000, 311.790],
  ["M9", 110.000, 313.790],
  ["M9", 110.000, 315.790],
  ["M9", 110.000, 317.790],
  ["M9", 110.000, 319.790],
  ["M9", 110.000, 321.790],
  ["M9", 118.000, 355.790],
  ["M9", 118.000, 357.790],
  ["M9", 118.000, 359.790],
  ["M9", 118.000, 361.790],
  ["M9", 118.000, 363.790],
  ["M9", 118.000, 365.790],
  ["M9", 118.000, 367.790],
  ["M9", 118.000, 369.790],
  ["M9", 118.000, 371.790],
  ["M9", 110.000, 355.790],
  ["M9", 110.000, 357.790],
  ["M9", 110.000, 359.790],
  ["M9", 110.000, 361.790],
  ["M9", 110.000, 363.790],
  ["M9", 110.000, 365.790],
  ["M9", 110.000, 367.790],
  ["M9", 110.000, 369.790],
  ["M9", 110.000, 371.790],
  ["M9", 118.000, 405.790],
  ["M9", 118.000, 407.790],
  ["M9", 118.000, 409.790],
  ["M9", 118.000, 411.790],
  ["M9", 118.000, 413.790],
  ["M9", 118.000, 415.790],
  ["M9", 118.000, 417.790],
  ["M9", 118.000, 419.790],
  ["M9", 118.000, 421.790],
  ["M9", 110.000, 405.790],
  ["M9", 110.000, 407.790],
  ["M9", 110.000, 409.790],
  ["M9", 110.000, 411.790],
  ["M9", 110.000, 413.790],
  ["M9", 110.000, 415.790],
  ["M9", 110.000, 417.790],
  ["M9", 110.000, 419.790],
  ["M9", 110.000, 421.790],
  ["M9", 118.000, 455.790],
  ["M9", 118.000, 457.790],
  ["M9", 118.000, 459.790],
  ["M9", 118.000, 461.790],
  ["M9", 118.000, 463.790],
  ["M9", 118.000, 465.790],
  ["M9", 118.000, 467.790],
  ["M9", 118.000, 469.790],
  ["M9", 118.000, 471.790],
  ["M9", 110.000, 455.790],
  ["M9", 110.000, 457.790],
  ["M9", 110.000, 459.790],
  ["M9", 110.000, 461.790],
  ["M9", 110.000, 463.790],
  ["M9", 110.000, 465.790],
  ["M9", 110.000, 467.790],
  ["M9", 110.000, 469.790],
  ["M9", 110.000, 471.790],
  ["M9", 118.000, 505.790],
  ["M9", 118.000, 507.790],
  ["M9", 118.000, 509.790],
  ["M9", 118.000, 511.790],
  ["M9", 118.000, 513.790],
  ["M9", 118.000, 515.790],
  ["M9", 118.000, 517.790],
  ["M9", 110.000, 505.790],
  ["M9", 110.000, 507.790],
  ["M9", 110.000, 509.790],
  ["M9", 110.000, 511.790],
  ["M9", 110.000, 513.790],
  ["M9", 110.000, 515.790],
  ["M9", 110.000, 517.790],
  ["M9", 166.000, 7.790],
  ["M9", 166.000, 9.790],
  ["M9", 166.000, 11.790],
  ["M9", 166.000, 13.790],
  ["M9", 166.000, 15.790],
  ["M9", 166.000, 17.790],
  ["M9", 166.000, 19.790],
  ["M9", 166.000, 21.790],
  ["M9", 158.000, 7.790],
  ["M9", 158.000, 9.790],
  ["M9", 158.000, 11.790],
  ["M9", 158.000, 13.790],
  ["M9", 158.000, 15.790],
  ["M9", 158.000, 17.790],
  ["M9", 158.000, 19.790],
  ["M9", 158.000, 21.790],
  ["M9", 166.000, 55.790],
  ["M9", 166.000, 57.790],
  ["M9", 166.000, 59.790],
  ["M9", 166.000, 61.790],
  ["M9", 166.000, 63.790],
  ["M9", 166.000, 65.790],
  ["M9", 166.000, 67.790],
  ["M9", 166.000, 69.790],
  ["M9", 166.000, 71.790],
  ["M9", 158.000, 55.790],
  ["M9", 158.000, 57.790],
  ["M9", 158.000, 59.790],
  ["M9", 158.000, 61.790],
  ["M9", 158.000, 63.790],
  ["M9", 158.000, 65.790],
  ["M9", 158.000, 67.790],
  ["M9", 158.000, 69.790],
  ["M9", 158.000, 71.790],
  ["M9", 166.000, 105.790],
  ["M9", 166.000, 107.790],
  ["M9", 166.000, 109.790],
  ["M9", 166.000, 111.790],
  ["M9", 166.000, 113.790],
  ["M9", 166.000, 115.790],
  ["M9", 166.000, 117.790],
  ["M9", 166.000, 119.790],
  ["M9", 166.000, 121.790],
  ["M9", 158.000, 105.790],
  ["M9", 158.000, 107.790],
  ["M9", 158.000, 109.790],
  ["M9", 158.000, 111.790],
  ["M9", 158.000, 113.790],
  ["M9", 158.000, 115.790],
  ["M9", 158.000, 117.790],
  ["M9", 158.000, 119.790],
  ["M9", 158.000, 121.790],
  ["M9", 166.000, 155.790],
  ["M9", 166.000, 157.790],
  ["M9", 166.000, 159.790],
  ["M9", 166.000, 161.790],
  ["M9", 166.000, 163.790],
  ["M9", 166.000, 165.790],
  ["M9", 166.000, 167.790],
  ["M9", 166.000, 169.790],
  ["M9", 166.000, 171.790],
  ["M9", 158.000, 155.790],
  ["M9", 158.000, 157.790],
  ["M9", 158.000, 159.790],
  ["M9", 158.000, 161.790],
  ["M9", 158.000, 163.790],
  ["M9", 158.000, 165.790],
  ["M9", 158.000, 167.790],
  ["M9", 158.000, 169.790],
  ["M9", 158.000, 171.790],
  ["M9", 166.000, 205.790],
  ["M9", 166.000, 207.790],
  ["M9", 166.000, 209.790],
  ["M9", 166.000, 211.790],
  ["M9", 166.000, 213.790],
  ["M9", 166.000, 215.790],
  ["M9", 166.000, 217.790],
  ["M9", 166.000, 219.790],
  ["M9", 166.000, 221.790],
  ["M9", 158.000, 205.790],
  ["M9", 158.000, 207.790],
  ["M9", 158.000, 209.790],
  ["M9", 158.000, 211.790],
  ["M9", 158.000, 213.790],
  ["M9", 158.000, 215.790],
  ["M9", 158.000, 217.790],
  ["M9", 158.000, 219.790],
  ["M9", 158.000, 221.790],
  ["M9", 166.000, 255.790],
  ["M9", 166.000, 257.790],
  ["M9", 166.000, 259.790],
  ["M9", 166.000, 261.790],
  ["M9", 166.000, 263.790],
  ["M9", 166.000, 265.790],
  ["M9", 166.000, 267.790],
  ["M9", 166.000, 269.790],
  ["M9", 166.000, 271.790],
  ["M9", 158.000, 255.790],
  ["M9", 158.000, 257.790],
  ["M9", 158.000, 259.790],
  ["M9", 158.000, 261.790],
  ["M9", 158.000, 263.790],
  ["M9", 158.000, 265.790],
  ["M9", 158.000, 267.790],
  ["M9", 158.000, 269.790],
  ["M9", 158.000, 271.790],
  ["M9", 166.000, 305.790],
  ["M9", 166.000, 307.790],
  ["M9", 166.000, 309.790],
  ["M9", 166.000, 311.790],
  ["M9", 166.000, 313.790],
  ["M9", 166.000, 315.790],
  ["M9", 166.000, 317.790],
  ["M9", 166.000, 319.790],
  ["M9", 166.000, 321.790],
  ["M9", 158.000, 305.790],
  ["M9", 158.000, 307.790],
  ["M9", 158.000, 309.790],
  ["M9", 158.000, 311.790],
  ["M9", 158.000, 313.790],
  ["M9", 158.000, 315.790],
  ["M9", 158.000, 317.790],
  ["M9", 158.000, 319.790],
  ["M9", 158.000, 321.790],
  ["M9", 166.000, 355.790],
  ["M9", 166.000, 357.790],
  ["M9", 166.000, 359.790],
  ["M9", 166.000, 361.790],
  ["M9", 166.000, 363.790],
  ["M9", 166.000, 365.790],
  ["M9", 166.000, 367.790],
  ["M9", 166.000, 369.790],
  ["M9", 166.000, 371.790],
  ["M9", 158.000, 355.790],
  ["M9", 158.000, 357.790],
  ["M9", 158.000, 359.790],
  ["M9", 158.000, 361.790],
  ["M9", 158.000, 363.790],
  ["M9", 158.000, 365.790],
  ["M9", 158.000, 367.790],
  ["M9", 158.000, 369.790],
  ["M9", 158.000, 371.790],
  ["M9", 166.000, 405.790],
  ["M9", 166.000, 407.790],
  ["M9", 166.000, 409.790],
  ["M9", 166.000, 411.790],
  ["M9", 166.000, 413.790],
  ["M9", 166.000, 415.790],
  ["M9", 166.000, 417.790],
  ["M9", 166.000, 419.790],
  ["M9", 166.000, 421.790],
  ["M9", 158.000, 405.790],
  ["M9", 158.000, 407.790],
  ["M9", 158.000, 409.790],
  ["M9", 158.000, 411.790],
  ["M9", 158.000, 413.790],
  ["M9", 158.000, 415.790],
  ["M9", 158.000, 417.790],
  ["M9", 158.000, 419.790],
  ["M9", 158.000, 421.790],
  ["M9", 166.000, 455.790],
  ["M9", 166.000, 457.790],
  ["M9", 166.000, 459.790],
  ["M9", 166.000, 461.790],
  ["M9", 166.000, 463.790],
  ["M9", 166.000, 465.790],
  ["M9", 166.000, 467.790],
  ["M9", 166.000, 469.790],
  ["M9", 166.000, 471.790],
  ["M9", 158.000, 455.790],
  ["M9", 158.000, 457.790],
  ["M9", 158.000, 459.790],
  ["M9", 158.000, 461.790],
  ["M9", 158.000, 463.790],
  ["M9", 158.000, 465.790],
  ["M9", 158.000, 467.790],
  ["M9", 158.000, 469.790],
  ["M9", 158.000, 471.790],
  ["M9", 166.000, 505.790],
  ["M9", 166.000, 507.790],
  ["M9", 166.000, 509.790],
  ["M9", 166.000, 511.790],
  ["M9", 166.000, 513.790],
  ["M9", 166.000, 515.790],
  ["M9", 166.000, 517.790],
  ["M9", 158.000, 505.790],
  ["M9", 158.000, 507.790],
  ["M9", 158.000, 509.790],
  ["M9", 158.000, 511.790],
  ["M9", 158.000, 513.790],
  ["M9", 158.000, 515.790],
  ["M9", 158.000, 517.790],
]
sources.VSS = [
  ["M9", 42.000, 30.790],
  ["M9", 42.000, 32.790],
  ["M9", 42.000, 34.790],
  ["M9", 42.000, 36.790],
  ["M9", 42.000, 38.790],
  ["M9", 42.000, 40.790],
  ["M9", 42.000, 42.790],
  ["M9", 42.000, 44.790],
  ["M9", 42.000, 46.790],
  ["M9", 34.000, 30.790],
  ["M9", 34.000, 32.790],
  ["M9", 34.000, 34.790],
  ["M9", 34.000, 36.790],
  ["M9", 34.000, 38.790],
  ["M9", 34.000, 40.790],
  ["M9", 34.000, 42.790],
  ["M9", 34.000, 44.790],
  ["M9", 34.000, 46.790],
  ["M9", 42.000, 80.790],
  ["M9", 42.000, 82.790],
  ["M9", 42.000, 84.790],
  ["M9", 42.000, 86.790],
  ["M9", 42.000, 88.790],
  ["M9", 42.000, 90.790],
  ["M9", 42.000, 92.790],
  ["M9", 42.000, 94.790],
  ["M9", 42.000, 96.790],
  ["M9", 34.000, 80.790],
  ["M9", 34.000, 82.790],
  ["M9", 34.000, 84.790],
  ["M9", 34.000, 86.790],
  ["M9", 34.000, 88.790],
  ["M9", 34.000, 90.790],
  ["M9", 34.000, 92.790],
  ["M9", 34.000, 94.790],
  ["M9", 34.000, 96.790],
  ["M9", 42.000, 130.790],
  ["M9", 42.000, 132.790],
  ["M9", 42.000, 134.790],
  ["M9", 42.000, 136.790],
  ["M9", 42.000, 138.790],
  ["M9", 42.000, 140.790],
  ["M9", 42.000, 142.790],
  ["M9", 42.000, 144.790],
  ["M9", 42.000, 146.790],
  ["M9", 34.000, 130.790],
  ["M9", 34.000, 132.790],
  ["M9", 34.000, 134.790],
  ["M9", 34.000, 136.790],
  ["M9", 34.000, 138.790],
  ["M9", 34.000, 140.790],
  ["M9", 34.000, 142.790],
  ["M9", 34.000, 144.790],
  ["M9", 34.000, 146.790],
  ["M9", 42.000, 180.790],
  ["M9", 42.000, 182.790],
  ["M9", 42.000, 184.790],
  ["M9", 42.000, 186.790],
  ["M9", 42.000, 188.790],
  ["M9", 42.000, 190.790],
  ["M9", 42.000, 192.790],
  ["M9", 42.000, 194.790],
  ["M9", 42.000, 196.790],
  ["M9", 34.000, 180.790],
  ["M9", 34.000, 182.790],
  ["M9", 34.000, 184.790],
  ["M9", 34.000, 186.790],
  ["M9", 34.000, 188.790],
  ["M9", 34.000, 190.790],
  ["M9", 34.000, 192.790],
  ["M9", 34.000, 194.790],
  ["M9", 34.000, 196.790],
  ["M9", 42.000, 230.790],
  ["M9", 42.000, 232.790],
  ["M9", 42.000, 234.790],
  ["M9", 42.000, 236.790],
  ["M9", 42.000, 238.790],
  ["M9", 42.000, 240.790],
  ["M9", 42.000, 242.790],
  ["M9", 42.000, 244.790],
  ["M9", 42.000, 246.790],
  ["M9", 34.000, 230.790],
  ["M9", 34.000, 232.790],
  ["M9", 34.000, 234.790],
  ["M9", 34.000, 236.790],
  ["M9", 34.000, 238.790],
  ["M9", 34.000, 240.790],
  ["M9", 34.000, 242.790],
  ["M9", 34.000, 244.790],
  ["M9", 34.000, 246.790],
  ["M9", 42.000, 280.790],
  ["M9", 42.000, 282.790],
  ["M9", 42.000, 284.790],
  ["M9", 42.000, 286.790],
  ["M9", 42.000, 288.790],
  ["M9", 42.000, 290.790],
  ["M9", 42.000, 292.790],
  ["M9", 42.000, 294.790],
  ["M9", 42.000, 296.790],
  ["M9", 34.000, 280.790],
  ["M9", 34.000, 282.790],
  ["M9", 34.000, 284.790],
  ["M9", 34.000, 286.790],
  ["M9", 34.000, 288.790],
  ["M9", 34.000, 290.790],
  ["M9", 34.000, 292.790],
  ["M9", 34.000, 294.790],
  ["M9", 34.000, 296.790],
  ["M9", 42.000, 330.790],
  ["M9", 42.000, 332.790],
  ["M9", 42.000, 334.790],
  ["M9", 42.000, 336.790],
  ["M9", 42.000, 338.790],
  ["M9", 42.000, 340.790],
  ["M9", 42.000, 342.790],
  ["M9", 42.000, 344.790],
  ["M9", 42.000, 346.790],
  ["M9", 34.000, 330.790],
  ["M9", 34.000, 332.790],
  ["M9", 34.000, 334.790],
  ["M9", 34.000, 336.790],
  ["M9", 34.000, 338.790],
  ["M9", 34.000, 340.790],
  ["M9", 34.000, 342.790],
  ["M9", 34.000, 344.790],
  ["M9", 34.000, 346.790],
  ["M9", 42.000, 380.790],
  ["M9", 42.000, 382.790],
  ["M9", 42.000, 384.790],
  ["M9", 42.000, 386.790],
  ["M9", 42.000, 388.790],
  ["M9", 42.000, 390.790],
  ["M9", 42.000, 392.790],
  ["M9", 42.000, 394.790],
  ["M9", 42.000, 396.790],
  ["M9", 34.000, 380.790],
  ["M9", 34.000, 382.790],
  ["M9", 34.000, 384.790],
  ["M9", 34.000, 386.790],
  ["M9", 34.000, 388.790],
  ["M9", 34.000, 390.790],
  ["M9", 34.000, 392.790],
  ["M9", 34.000, 394.790],
  ["M9", 34.000, 396.790],
  ["M9", 42.000, 430.790],
  ["M9", 42.000, 432.790],
  ["M9", 42.000, 434.790],
  ["M9", 42.000, 436.790],
  ["M9", 42.000, 438.790],
  ["M9", 42.000, 440.790],
  ["M9", 42.000, 442.790],
  ["M9", 42.000, 444.790],
  ["M9", 42.000, 446.790],
  ["M9", 34.000, 430.790],
  ["M9", 34.000, 432.790],
  ["M9", 34.000, 434.790],
  ["M9", 34.000, 436.790],
  ["M9", 34.000, 438.790],
  ["M9", 34.000, 440.790],
  ["M9", 34.000, 442.790],
  ["M9", 34.000, 444.790],
  ["M9", 34.000, 446.790],
  ["M9", 42.000, 480.790],
  ["M9", 42.000, 482.790],
  ["M9", 42.000, 484.790],
  ["M9", 42.000, 486.790],
  ["M9", 42.000, 488.790],
  ["M9", 42.000, 490.790],
  ["M9", 42.000, 492.790],
  ["M9", 42.000, 494.790],
  ["M9", 42.000, 496.790],
  ["M9", 34.000, 480.790],
  ["M9", 34.000, 482.790],
  ["M9", 34.000, 484.790],
  ["M9", 34.000, 486.790],
  ["M9", 34.000, 488.790],
  ["M9", 34.000, 490.790],
  ["M9", 34.000, 492.790],
  ["M9", 34.000, 494.790],
  ["M9", 34.000, 496.790],
  ["M9", 90.000, 30.790],
  ["M9", 90.000, 32.790],
  ["M9", 90.000, 34.790],
  ["M9", 90.000, 36.790],
  ["M9", 90.000, 38.790],
  ["M9", 90.000, 40.790],
  ["M9", 90.000, 42.790],
  ["M9", 90.000, 44.790],
  ["M9", 90.000, 46.790],
  ["M9", 82.000, 30.790],
  ["M9", 82.000, 32.790],
  ["M9", 82.000, 34.790],
  ["M9", 82.000, 36.790],
  ["M9", 82.000, 38.790],
  ["M9", 82.000, 40.790],
  ["M9", 82.000, 42.790],
  ["M9", 82.000, 44.790],
  ["M9", 82.000, 46.790],
  ["M9", 90.000, 80.790],
  ["M9", 90.000, 82.790],
  ["M9", 90.000, 84.790],
  ["M9", 90.000, 86.790],
  ["M9", 90.000, 88.790],
  ["M9", 90.000, 90.790],
  ["M9", 90.000, 92.790],
  ["M9", 90.000, 94.790],
  ["M9", 90.000, 96.790],
  ["M9", 82.000, 80.790],
  ["M9", 82.000, 82.790],
  ["M9", 82.000, 84.790],
  ["M9", 82.000, 86.790],
  ["M9", 82.000, 88.790],
  ["M9", 82.000, 90.790],
  ["M9", 82.000, 92.790],
  ["M9", 82.000, 94.790],
  ["M9", 82.000, 96.790],
  ["M9", 90.000, 130.790],
  ["M9", 90.000, 132.790],
  ["M9", 90.000, 134.790],
  ["M9", 90.000, 136.790],
  ["M9", 90.000, 138.790],
  ["M9", 90.000, 140.790],
  ["M9", 90.000, 142.790],
  ["M9", 90.000, 144.790],
  ["M9", 90.000, 146.790],
  ["M9", 82.000, 130.790],
  ["M9", 82.000, 132.790],
  ["M9", 82.000, 134.790],
  ["M9", 82.000, 136.790],
  ["M9", 82.000, 138.790],
  ["M9", 82.000, 140.790],
  ["M9", 82.000, 142.790],
  ["M9", 82.000, 144.790],
  ["M9", 82.000, 146.790],
  ["M9", 90.000, 180.790],
  ["M9", 90.000, 182.790],
  ["M9", 90.000, 184.790],
  ["M9", 90.000, 186.790],
  ["M9", 90.000, 188.790],
  ["M9", 90.000, 190.790],
  ["M9", 90.000, 192.790],
  ["M9", 90.000, 194.790],
  ["M9", 90.000, 196.790],
  ["M9", 82.000, 180.790],
  ["M9", 82.000, 182.790],
  ["M9", 82.000, 184.790],
  ["M9", 82.000, 186.790],
  ["M9", 82.000, 188.790],
  ["M9", 82.000, 190.790],
  ["M9", 82.000, 192.790],
  ["M9", 82.000, 194.790],
  ["M9", 82.000, 196.790],
  ["M9", 90.000, 230.790],
  ["M9", 90.000, 232.790],
  ["M9", 90.000, 234.790],
  ["M9", 90.000, 236.790],
  ["M9", 90.000, 238.790],
  ["M9", 90.000, 240.790],
  ["M9", 90.000, 242.790],
  ["M9", 90.000, 244.790],
  ["M9", 90.000, 246.790],
  ["M9", 82.000, 230.790],
  ["M9", 82.000, 232.790],
  ["M9", 82.000, 234.790],
  ["M9", 82.000, 236.790],
  ["M9", 82.000, 238.790],
  ["M9", 82.000, 240.790],
  ["M9", 82.000, 242.790],
  ["M9", 82.000, 244.790],
  ["M9", 82.000, 246.790],
  ["M9", 90.000, 280.790],
  ["M9", 90.000, 282.790],
  ["M9", 90.000, 284.790],
  ["M9", 90.000, 286.790],
  ["M9", 90.000, 288.790],
  ["M9", 90.000, 290.790],
  ["M9", 90.000, 292.790],
  ["M9", 90.000, 294.790],
  ["M9", 90.000, 296.790],
  ["M9", 82.000, 280.790],
  ["M9", 82.000, 282.790],
  ["M9", 82.000, 284.790],
  ["M9", 82.000, 286.790],
  ["M9", 82.000, 288.790],
  ["M9", 82.000, 290.790],
  ["M9", 82.000, 292.790],
  ["M9", 82.000, 294.790],
  ["M9", 82.000, 296.790],
  ["M9", 90.000, 330.790],
  ["M9", 90.000, 332.790],
  ["M9", 90.000, 334.790],
  ["M9", 90.000, 336.790],
  ["M9", 90.000, 338.790],
  ["M9", 90.000, 340.790],
  ["M9", 90.000, 342.790],
  ["M9", 90.000, 344.790],
  ["M9", 90.000, 346.790],
  ["M9", 82.000, 330.790],
  ["M9", 82.000, 332.790],
  ["M9", 82.000, 334.790],
  ["M9", 82.000, 336.790],
  ["M9", 82.000, 338.790],
  ["M9", 82.000, 340.790],
  ["M9", 82.000, 342.790],
  ["M9", 82.000, 344.790],
  ["M9", 82.000, 346.790],
  ["M9", 90.000, 380.790],
  ["M9", 90.000, 382.790],
  ["M9", 90.000, 384.790],
  ["M9", 90.000, 386.790],
  ["M9", 90.000, 388.790],
  ["M9", 90.000, 390.790],
  ["M9", 90.000, 392.790],
  ["M9", 90.000, 394.790],
  ["M9", 90.000, 396.790],
  ["M9", 82.000, 380.790],
  ["M9", 82.000, 382.790],
  ["M9", 82.000, 384.790],
  ["M9", 82.000, 386.790],
  ["M9", 82.000, 388.790],
  ["M9", 82.000, 390.790],
  ["M9", 82.000, 392.790],
  ["M9", 82.000, 394.790],
  ["M9", 82.000, 396.790],
  ["M9", 90.000, 430.790],
  ["M9", 90.000, 432.790],
  ["M9", 90.000, 434.790],
  ["M9", 90.000, 436.790],
  ["M9", 90.000, 438.790],
  ["M9", 90.000, 440.790],
  ["M9", 90.000, 442.790],
  ["M9", 90.000, 444.790],
  ["M9", 90.000, 446.790],
  ["M9", 82.000, 430.790],
  ["M9", 82.000, 432.790],
  ["M9", 82.000, 434.790],
  ["M9", 82.000, 436.790],
  ["M9", 82.000, 438.790],
  ["M9", 82.000, 440.790],
  ["M9", 82.000, 442.790],
  ["M9", 82.000, 444.790],
  ["M9", 82.000, 446.790],
  ["M9", 90.000, 480.790],
  ["M9", 90.000, 482.790],
  ["M9", 90.000, 484.790],
  ["M9", 90.000, 486.790],
  ["M9", 90.000, 488.790],
  ["M9", 90.000, 490.790],
  ["M9", 90.000, 492.790],
  ["M9", 90.000, 494.790],
  ["M9", 90.000, 496.790],
  ["M9", 82.000, 480.790],
  ["M9", 82.000, 482.790],
  ["M9", 82.000, 484.790],
  ["M9", 82.000, 486.790],
  ["M9", 82.000, 488.790],
  ["M9", 82.000, 490.790],
  ["M9", 82.000, 492.790],
  ["M9", 82.000, 494.790],
  ["M9", 82.000, 496.790],
  ["M9", 138.000, 30.790],
  ["M9", 138.000, 32.790],
  ["M9", 138.000, 34.790],
  ["M9", 138.000, 36.790],
  ["M9", 138.000, 38.790],
  ["M9", 138.000, 40.790],
  ["M9", 138.000, 42.790],
  ["M9", 138.000, 44.790],
  ["M9", 138.000, 46.790],
  ["M9", 130.000, 30.790],
  ["M9", 130.000, 32.790],
  ["M9", 130.000, 34.790],
  ["M9", 130.000, 36.790],
  ["M9", 130.000, 38.790],
  ["M9", 130.000, 40.790],
  ["M9", 130.000, 42.790],
  ["M9", 130.000, 44.790],
  ["M9", 130.000, 46.790],
  ["M9", 138.000, 80.790],
  ["M9", 138.000, 82.790],
  ["M9", 138.000, 84.790],
  ["M9", 138.000, 86.790],
  ["M9", 138.000, 88.790],
  ["M9", 138.000, 90.790],
  ["M9", 138.000, 92.790],
  ["M9", 138.000, 94.790],
  ["M9", 138.000, 96.790],
  ["M9", 130.000, 80.790],
  ["M9", 130.000, 82.790],
  ["M9", 130.000, 84.790],
  ["M9", 130.000, 86.790],
  ["M9", 130.000, 88.790],
  ["M9", 130.000, 90.790],
  ["M9", 130.000, 92.790],
  ["M9", 130.000, 94.790],
  ["M9", 130.000, 96.790],
  ["M9", 138.000, 130.790],
  ["M9", 138.000, 132.790],
  ["M9", 138.000, 134.790],
  ["M9", 138.000, 136.790],
  ["M9", 138.000, 138.790],
  ["M9", 138.000, 140.790],
  ["M9", 138.000, 142.790],
  ["M9", 138.000, 144.790],
  ["M9", 138.000, 146.790],
  ["M9", 130.000, 130.790],
  ["M9", 130.000, 132.790],
  ["M9", 130.000, 134.790],
  ["M9", 130.000, 136.790],
  ["M9", 130.000, 138.790],
  ["M9", 130.000, 140.790],
  ["M9", 130.000, 142.790],
  ["M9", 130.000, 144.790],
  ["M9", 130.000, 146.790],
  ["M9", 138.000, 180.790],
  ["M9", 138.000, 182.790],
  ["M9", 138.000, 184.790],
  ["M9", 138.000, 186.790],
  ["M9", 138.000, 188.790],
  ["M9", 138.000, 190.790],
  ["M9", 138.000, 192.790],
  ["M9", 138.000, 194.790],
  ["M9", 138.000, 196.790],
  ["M9", 130.000, 180.790],
  ["M9", 130.000, 182.790],
  ["M9", 130.000, 184.790],
  ["M9", 130.000, 186.790],
  ["M9", 130.000, 188.790],
  ["M9", 130.000, 190.790],
  ["M9", 130.000, 192.790],
  ["M9", 130.000, 194.790],
  ["M9", 130.000, 196.790],
  ["M9", 138.000, 230.790],
  ["M9", 138.000, 232.790],
  ["M9", 138.000, 234.790],
  ["M9", 138.000, 236.790],
  ["M9", 138.000, 238.790],
  ["M9", 138.000, 240.790],
  ["M9", 138.000, 242.790],
  ["M9", 138.000, 244.790],
  ["M9", 138.000, 246.790],
  ["M9", 130.000, 230.790],
  ["M9", 130.000, 232.790],
  ["M9", 130.000, 234.790],
  ["M9", 130.000, 236.790],
  ["M9", 130.000, 238.790],
  ["M9", 130.000, 240.790],
  ["M9", 130.000, 242.790],
  ["M9", 130.000, 244.790],
  ["M9", 130.000, 246.790],
  ["M9", 138.000, 280.790],
  ["M9", 138.000, 282.790],
  ["M9", 138.000, 284.790],
  ["M9", 138.000, 286.790],
  ["M9", 138.000, 288.790],
  ["M9", 138.000, 290.790],
  ["M9", 138.000, 292.790],
  ["M9", 138.000, 294.790],
  ["M9", 138.000, 296.790],
  ["M9", 130.000, 280.790],
  ["M9", 130.000, 282.790],
  ["M9", 130.000, 284.790],
  ["M9", 130.000, 286.790],
  ["M9", 130.000, 288.790],
  ["M9", 130.000, 290.790],
  ["M9", 130.000, 292.790],
  ["M9", 130.000, 294.790],
  ["M9", 130.000, 296.790],
  ["M9", 138.000, 330.790],
  ["M9", 138.000, 332.790],
  ["M9", 138.000, 334.790],
  ["M9", 138.000, 336.790],
  ["M9", 138.000, 338.790],
  ["M9", 138.000, 340.790],
  ["M9", 138.000, 342.790],
  ["M9", 138.000, 344.790],
  ["M9", 138.000, 346.790],
  ["M9", 130.000, 330.790],
  ["M9", 130.000, 332.790],
  ["M9", 130.000, 334.790],
  ["M9", 130.000, 336.790],
  ["M9", 130.000, 338.790],
  ["M9", 130.000, 340.790],
  ["M9", 130.000, 342.790],
  ["M9", 130.000, 344.790],
  ["M9", 130.000, 346.790],
  ["M9", 138.000, 380.790],
  ["M9", 138.000, 382.790],
  ["M9", 138.000, 384.790],
  ["M9", 138.000, 386.790],
  ["M9", 138.000, 388.790],
  ["M9", 138.000, 390.790],
  ["M9", 138.000, 392.790],
  ["M9", 138.000, 394.790],
  ["M9", 138.000, 396.790],
  ["M9", 130.000, 380.790],
  ["M9", 130.000, 382.790],
  ["M9", 130.000, 384.790],
  ["M9", 130.000, 386.790],
  ["M9", 130.000, 388.790],
  ["M9", 130.000, 390.790],
  ["M9", 130.000, 392.790],
  ["M9", 130.000, 394.790],
  ["M9", 130.000, 396.790],
  ["M9", 138.000, 430.790],
  ["M9", 138.000, 432.790],
  ["M9", 138.000, 434.790],
  ["M9", 138.000, 436.790],
  ["M9", 138.000, 438.790],
  ["M9", 138.000, 440.790],
  ["M9", 138.000, 442.790],
  ["M9", 138.000, 444.790],
  ["M9", 138.000, 446.790],
  ["M9", 130.000, 430.790],
  ["M9", 130.000, 432.790],
  ["M9", 130.000, 434.790],
  ["M9", 130.000, 436.790],
  ["M9", 130.000, 438.790],
  ["M9", 130.000, 440.790],
  ["M9", 130.000, 442.790],
  ["M9", 130.000, 444.790],
  ["M9", 130.000, 446.790],
  ["M9", 138.000, 480.790],
  ["M9", 138.000, 482.790],
  ["M9", 138.000, 484.790],
  ["M9", 138.000, 486.790],
  ["M9", 138.000, 488.790],
  ["M9", 138.000, 490.790],
  ["M9", 138.000, 492.790],
  ["M9", 138.000, 494.790],
  ["M9", 138.000, 496.790],
  ["M9", 130.000, 480.790],
  ["M9", 130.000, 482.790],
  ["M9", 130.000, 484.790],
  ["M9", 130.000, 486.790],
  ["M9", 130.000, 488.790],
  ["M9", 130.000, 490.790],
  ["M9", 130.000, 492.790],
  ["M9", 130.000, 494.790],
  ["M9", 130.000, 496.790],
  ["M9", 194.000, 30.790],
  ["M9", 194.000, 32.790],
  ["M9", 194.000, 34.790],
  ["M9", 194.000, 36.790],
  ["M9", 194.000, 38.790],
  ["M9", 194.000, 40.790],
  ["M9", 194.000, 42.790],
  ["M9", 194.000, 44.790],
  ["M9", 194.000, 46.790],
  ["M9", 186.000, 30.790],
  ["M9", 186.000, 32.790],
  ["M9", 186.000, 34.790],
  ["M9", 186.000, 36.790],
  ["M9", 186.000, 38.790],
  ["M9", 186.000, 40.790],
  ["M9", 186.000, 42.790],
  ["M9", 186.000, 44.790],
  ["M9", 186.000, 46.790],
  ["M9", 194.000, 80.790],
  ["M9", 194.000, 82.790],
  ["M9", 194.000, 84.790],
  ["M9", 194.000, 86.790],
  ["M9", 194.000, 88.790],
  ["M9", 194.000, 90.790],
  ["M9", 194.000, 92.790],
  ["M9", 194.000, 94.790],
  ["M9", 194.000, 96.790],
  ["M9", 186.000, 80.790],
  ["M9", 186.000, 82.790],
  ["M9", 186.000, 84.790],
  ["M9", 186.000, 86.790],
  ["M9", 186.000, 88.790],
  ["M9", 186.000, 90.790],
  ["M9", 186.000, 92.790],
  ["M9", 186.000, 94.790],
  ["M9", 186.000, 96.790],
  ["M9", 194.000, 130.790],
  ["M9", 194.000, 132.790],
  ["M9", 194.000, 134.790],
  ["M9", 194.000, 136.790],
  ["M9", 194.000, 138.790],
  ["M9", 194.000, 140.790],
  ["M9", 194.000, 142.790],
  ["M9", 194.000, 144.790],
  ["M9", 194.000, 146.790],
  ["M9", 186.000, 130.790],
  ["M9", 186.000, 132.790],
  ["M9", 186.000, 134.790],
  ["M9", 186.000, 136.790],
  ["M9", 186.000, 138.790],
  ["M9", 186.000, 140.790],
  ["M9", 186.000, 142.790],
  ["M9", 186.000, 144.790],
  ["M9", 186.000, 146.790],
  ["M9", 194.000, 180.790],
  ["M9", 194.000, 182.790],
  ["M9", 194.000, 184.790],
  ["M9", 194.000, 186.790],
  ["M9", 194.000, 188.790],
  ["M9", 194.000, 190.790],
  ["M9", 194.000, 192.790],
  ["M9", 194.000, 194.790],
  ["M9", 194.000, 196.790],
  ["M9", 186.000, 180.790],
  ["M9", 186.000, 182.790],
  ["M9", 186.000, 184.790],
  ["M9", 186.000, 186.790],
  ["M9", 186.000, 188.790],
  ["M9", 186.000, 190.790],
  ["M9", 186.000, 192.790],
  ["M9", 186.000, 194.790],
  ["M9", 186.000, 196.790],
  ["M9", 194.000, 230.790],
  ["M9", 194.000, 232.790],
  ["M9", 194.000, 234.790],
  ["M9", 194.000, 236.790],
  ["M9", 194.000, 238.790],
  ["M9", 194.000, 240.790],
  ["M9", 194.000, 242.790],
  ["M9", 194.000, 244.790],
  ["M9", 194.000, 246.790],
  ["M9", 186.000, 230.790],
  ["M9", 186.000, 232.790],
  ["M9", 186.000, 234.790],
  ["M9", 186.000, 236.790],
  ["M9", 186.000, 238.790],
  ["M9", 186.000, 240.790],
  ["M9", 186.000, 242.790],
  ["M9", 186.000, 244.790],
  ["M9", 186.000, 246.790],
  ["M9", 194.000, 280.790],
  ["M9", 194.000, 282.790],
  ["M9", 194.000, 284.790],
  ["M9", 194.000, 286.790],
  ["M9", 194.000, 288.790],
  ["M9", 194.000, 290.790],
  ["M9", 194.000, 292.790],
  ["M9", 194.000, 294.790],
  ["M9", 194.000, 296.790],
  ["M9", 186.000, 280.790],
  ["M9", 186.000, 282.790],
  ["M9", 186.000, 284.790],
  ["M9", 186.000, 286.790],
  ["M9", 186.000, 288.790],
  ["M9", 186.000, 290.790],
  ["M9", 186.000, 292.790],
  ["M9", 186.000, 294.790],
  ["M9", 186.000, 296.790],
  ["M9", 194.000, 330.790],
  ["M9", 194.000, 332.790],
  ["M9", 194.000, 334.790],
  ["M9", 194.000, 336.790],
  ["M9", 194.000, 338.790],
  ["M9", 194.000, 340.790],
  ["M9", 194.000, 342.790],
  ["M9", 194.000, 344.790],
  ["M9", 194.000, 346.790],
  ["M9", 186.000, 330.790],
  ["M9", 186.000, 332.790],
  ["M9", 186.000, 334.790],
  ["M9", 186.000, 336.790],
  ["M9", 186.000, 338.790],
  ["M9", 186.000, 340.790],
  ["M9", 186.000, 342.790],
  ["M9", 186.000, 344.790],
  ["M9", 186.000, 346.790],
  ["M9", 194.000, 380.790],
  ["M9", 194.000, 382.790],
  ["M9", 194.000, 384.790],
  ["M9", 194.000, 386.790],
  ["M9", 194.000, 388.790],
  ["M9", 194.000, 390.790],
  ["M9", 194.000, 392.790],
  ["M9", 194.000, 394.790],
  ["M9", 194.000, 396.790],
  ["M9", 186.000, 380.790],
  ["M9", 186.000, 382.790],
  ["M9", 186.000, 384.790],
  ["M9", 186.000, 386.790],
  ["M9", 186.000, 388.790],
  ["M9", 186.000, 390.790],
  ["M9", 186.000, 392.790],
  ["M9", 186.000, 394.790],
  ["M9", 186.000, 396.790],
  ["M9", 194.000, 430.790],
  ["M9", 194.000, 432.790],
  ["M9", 194.000, 434.790],
  ["M9", 194.000, 436.790],
  ["M9", 194.000, 438.790],
  ["M9", 194.000, 440.790],
  ["M9", 194.000, 442.790],
  ["M9", 194.000, 444.790],
  ["M9", 194.000, 446.790],
  ["M9", 186.000, 430.790],
  ["M9", 186.000, 432.790],
  ["M9", 186.000, 434.790],
  ["M9", 186.000, 436.790],
  ["M9", 186.000, 438.790],
  ["M9", 186.000, 440.790],
  ["M9", 186.000, 442.790],
  ["M9", 186.000, 444.790],
  ["M9", 186.000, 446.790],
  ["M9", 194.000, 480.790],
  ["M9", 194.000, 482.790],
  ["M9", 194.000, 484.790],
  ["M9", 194.000, 486.790],
  ["M9", 194.000, 488.790],
  ["M9", 194.000, 490.790],
  ["M9", 194.000, 492.790],
  ["M9", 194.000, 494.790],
  ["M9", 194.000, 496.790],
  ["M9", 186.000, 480.790],
  ["M9", 186.000, 482.790],
  ["M9", 186.000, 484.790],
  ["M9", 186.000, 486.790],
  ["M9", 186.000, 488.790],
  ["M9", 186.000, 490.790],
  ["M9", 186.000, 492.790],
  ["M9", 186.000, 494.790],
  ["M9", 186.000, 496.790],
]
