[power]
sources.VDD = [
  ["M9", 22.000, 7.950],
  ["M9", 22.000, 9.950],
  ["M9", 22.000, 11.950],
  ["M9", 22.000, 13.950],
  ["M9", 22.000, 15.950],
  ["M9", 22.000, 17.950],
  ["M9", 22.000, 19.950],
  ["M9", 22.000, 21.950],
  ["M9", 22.000, 23.950],
  ["M9", 14.000, 7.950],
  ["M9", 14.000, 9.950],
  ["M9", 14.000, 11.950],
  ["M9", 14.000, 13.950],
  ["M9", 14.000, 15.950],
  ["M9", 14.000, 17.950],
  ["M9", 14.000, 19.950],
  ["M9", 14.000, 21.950],
  ["M9", 14.000, 23.950],
  ["M9", 22.000, 57.950],
  ["M9", 22.000, 59.950],
  ["M9", 22.000, 61.950],
  ["M9", 22.000, 63.950],
  ["M9", 22.000, 65.950],
  ["M9", 22.000, 67.950],
  ["M9", 22.000, 69.950],
  ["M9", 22.000, 71.950],
  ["M9", 22.000, 73.950],
  ["M9", 14.000, 57.950],
  ["M9", 14.000, 59.950],
  ["M9", 14.000, 61.950],
  ["M9", 14.000, 63.950],
  ["M9", 14.000, 65.950],
  ["M9", 14.000, 67.950],
  ["M9", 14.000, 69.950],
  ["M9", 14.000, 71.950],
  ["M9", 14.000, 73.950],
  ["M9", 22.000, 107.950],
  ["M9", 22.000, 109.950],
  ["M9", 22.000, 111.950],
  ["M9", 22.000, 113.950],
  ["M9", 22.000, 115.950],
  ["M9", 22.000, 117.950],
  ["M9", 22.000, 119.950],
  ["M9", 22.000, 121.950],
  ["M9", 22.000, 123.950],
  ["M9", 14.000, 107.950],
  ["M9", 14.000, 109.950],
  ["M9", 14.000, 111.950],
  ["M9", 14.000, 113.950],
  ["M9", 14.000, 115.950],
  ["M9", 14.000, 117.950],
  ["M9", 14.000, 119.950],
  ["M9", 14.000, 121.950],
  ["M9", 14.000, 123.950],
  ["M9", 22.000, 157.950],
  ["M9", 22.000, 159.950],
  ["M9", 22.000, 161.950],
  ["M9", 22.000, 163.950],
  ["M9", 22.000, 165.950],
  ["M9", 22.000, 167.950],
  ["M9", 22.000, 169.950],
  ["M9", 22.000, 171.950],
  ["M9", 22.000, 173.950],
  ["M9", 14.000, 157.950],
  ["M9", 14.000, 159.950],
  ["M9", 14.000, 161.950],
  ["M9", 14.000, 163.950],
  ["M9", 14.000, 165.950],
  ["M9", 14.000, 167.950],
  ["M9", 14.000, 169.950],
  ["M9", 14.000, 171.950],
  ["M9", 14.000, 173.950],
  ["M9", 22.000, 207.950],
  ["M9", 22.000, 209.950],
  ["M9", 22.000, 211.950],
  ["M9", 22.000, 213.950],
  ["M9", 22.000, 215.950],
  ["M9", 22.000, 217.950],
  ["M9", 22.000, 219.950],
  ["M9", 22.000, 221.950],
  ["M9", 22.000, 223.950],
  ["M9", 14.000, 207.950],
  ["M9", 14.000, 209.950],
  ["M9", 14.000, 211.950],
  ["M9", 14.000, 213.950],
  ["M9", 14.000, 215.950],
  ["M9", 14.000, 217.950],
  ["M9", 14.000, 219.950],
  ["M9", 14.000, 221.950],
  ["M9", 14.000, 223.950],
  ["M9", 22.000, 257.950],
  ["M9", 22.000, 259.950],
  ["M9", 22.000, 261.950],
  ["M9", 22.000, 263.950],
  ["M9", 22.000, 265.950],
  ["M9", 22.000, 267.950],
  ["M9", 22.000, 269.950],
  ["M9", 22.000, 271.950],
  ["M9", 22.000, 273.950],
  ["M9", 14.000, 257.950],
  ["M9", 14.000, 259.950],
  ["M9", 14.000, 261.950],
  ["M9", 14.000, 263.950],
  ["M9", 14.000, 265.950],
  ["M9", 14.000, 267.950],
  ["M9", 14.000, 269.950],
  ["M9", 14.000, 271.950],
  ["M9", 14.000, 273.950],
  ["M9", 22.000, 307.950],
  ["M9", 22.000, 309.950],
  ["M9", 22.000, 311.950],
  ["M9", 22.000, 313.950],
  ["M9", 22.000, 315.950],
  ["M9", 22.000, 317.950],
  ["M9", 22.000, 319.950],
  ["M9", 22.000, 321.950],
  ["M9", 22.000, 323.950],
  ["M9", 14.000, 307.950],
  ["M9", 14.000, 309.950],
  ["M9", 14.000, 311.950],
  ["M9", 14.000, 313.950],
  ["M9", 14.000, 315.950],
  ["M9", 14.000, 317.950],
  ["M9", 14.000, 319.950],
  ["M9", 14.000, 321.950],
  ["M9", 14.000, 323.950],
  ["M9", 22.000, 357.950],
  ["M9", 22.000, 359.950],
  ["M9", 22.000, 361.950],
  ["M9", 22.000, 363.950],
  ["M9", 22.000, 365.950],
  ["M9", 22.000, 367.950],
  ["M9", 22.000, 369.950],
  ["M9", 22.000, 371.950],
  ["M9", 22.000, 373.950],
  ["M9", 14.000, 357.950],
  ["M9", 14.000, 359.950],
  ["M9", 14.000, 361.950],
  ["M9", 14.000, 363.950],
  ["M9", 14.000, 365.950],
  ["M9", 14.000, 367.950],
  ["M9", 14.000, 369.950],
  ["M9", 14.000, 371.950],
  ["M9", 14.000, 373.950],
  ["M9", 22.000, 407.950],
  ["M9", 22.000, 409.950],
  ["M9", 22.000, 411.950],
  ["M9", 22.000, 413.950],
  ["M9", 22.000, 415.950],
  ["M9", 22.000, 417.950],
  ["M9", 22.000, 419.950],
  ["M9", 22.000, 421.950],
  ["M9", 22.000, 423.950],
  ["M9", 14.000, 407.950],
  ["M9", 14.000, 409.950],
  ["M9", 14.000, 411.950],
  ["M9", 14.000, 413.950],
  ["M9", 14.000, 415.950],
  ["M9", 14.000, 417.950],
  ["M9", 14.000, 419.950],
  ["M9", 14.000, 421.950],
  ["M9", 14.000, 423.950],
  ["M9", 22.000, 457.950],
  ["M9", 22.000, 459.950],
  ["M9", 22.000, 461.950],
  ["M9", 22.000, 463.950],
  ["M9", 22.000, 465.950],
  ["M9", 22.000, 467.950],
  ["M9", 22.000, 469.950],
  ["M9", 22.000, 471.950],
  ["M9", 22.000, 473.950],
  ["M9", 14.000, 457.950],
  ["M9", 14.000, 459.950],
  ["M9", 14.000, 461.950],
  ["M9", 14.000, 463.950],
  ["M9", 14.000, 465.950],
  ["M9", 14.000, 467.950],
  ["M9", 14.000, 469.950],
  ["M9", 14.000, 471.950],
  ["M9", 14.000, 473.950],
  ["M9", 22.000, 507.950],
  ["M9", 22.000, 509.950],
  ["M9", 22.000, 511.950],
  ["M9", 22.000, 513.950],
  ["M9", 22.000, 515.950],
  ["M9", 22.000, 517.950],
  ["M9", 22.000, 519.950],
  ["M9", 22.000, 521.950],
  ["M9", 22.000, 523.950],
  ["M9", 14.000, 507.950],
  ["M9", 14.000, 509.950],
  ["M9", 14.000, 511.950],
  ["M9", 14.000, 513.950],
  ["M9", 14.000, 515.950],
  ["M9", 14.000, 517.950],
  ["M9", 14.000, 519.950],
  ["M9", 14.000, 521.950],
  ["M9", 14.000, 523.950],
  ["M9", 78.000, 7.950],
  ["M9", 78.000, 9.950],
  ["M9", 78.000, 11.950],
  ["M9", 78.000, 13.950],
  ["M9", 78.000, 15.950],
  ["M9", 78.000, 17.950],
  ["M9", 78.000, 19.950],
  ["M9", 78.000, 21.950],
  ["M9", 78.000, 23.950],
  ["M9", 70.000, 7.950],
  ["M9", 70.000, 9.950],
  ["M9", 70.000, 11.950],
  ["M9", 70.000, 13.950],
  ["M9", 70.000, 15.950],
  ["M9", 70.000, 17.950],
  ["M9", 70.000, 19.950],
  ["M9", 70.000, 21.950],
  ["M9", 70.000, 23.950],
  ["M9", 78.000, 57.950],
  ["M9", 78.000, 59.950],
  ["M9", 78.000, 61.950],
  ["M9", 78.000, 63.950],
  ["M9", 78.000, 65.950],
  ["M9", 78.000, 67.950],
  ["M9", 78.000, 69.950],
  ["M9", 78.000, 71.950],
  ["M9", 78.000, 73.950],
  ["M9", 70.000, 57.950],
  ["M9", 70.000, 59.950],
  ["M9", 70.000, 61.950],
  ["M9", 70.000, 63.950],
  ["M9", 70.000, 65.950],
  ["M9", 70.000, 67.950],
  ["M9", 70.000, 69.950],
  ["M9", 70.000, 71.950],
  ["M9", 70.000, 73.950],
  ["M9", 78.000, 107.950],
  ["M9", 78.000, 109.950],
  ["M9", 78.000, 111.950],
  ["M9", 78.000, 113.950],
  ["M9", 78.000, 115.950],
  ["M9", 78.000, 117.950],
  ["M9", 78.000, 119.950],
  ["M9", 78.000, 121.950],
  ["M9", 78.000, 123.950],
  ["M9", 70.000, 107.950],
  ["M9", 70.000, 109.950],
  ["M9", 70.000, 111.950],
  ["M9", 70.000, 113.950],
  ["M9", 70.000, 115.950],
  ["M9", 70.000, 117.950],
  ["M9", 70.000, 119.950],
  ["M9", 70.000, 121.950],
  ["M9", 70.000, 123.950],
  ["M9", 78.000, 157.950],
  ["M9", 78.000, 159.950],
  ["M9", 78.000, 161.950],
  ["M9", 78.000, 163.950],
  ["M9", 78.000, 165.950],
  ["M9", 78.000, 167.950],
  ["M9", 78.000, 169.950],
  ["M9", 78.000, 171.950],
  ["M9", 78.000, 173.950],
  ["M9", 70.000, 157.950],
  ["M9", 70.000, 159.950],
  ["M9", 70.000, 161.950],
  ["M9", 70.000, 163.950],
  ["M9", 70.000, 165.950],
  ["M9", 70.000, 167.950],
  ["M9", 70.000, 169.950],
  ["M9", 70.000, 171.950],
  ["M9", 70.000, 173.950],
  ["M9", 78.000, 207.950],
  ["M9", 78.000, 209.950],
  ["M9", 78.000, 211.950],
  ["M9", 78.000, 213.950],
  ["M9", 78.000, 215.950],
  ["M9", 78.000, 217.950],
  ["M9", 78.000, 219.950],
  ["M9", 78.000, 221.950],
  ["M9", 78.000, 223.950],
  ["M9", 70.000, 207.950],
  ["M9", 70.000, 209.950],
  ["M9", 70.000, 211.950],
  ["M9", 70.000, 213.950],
  ["M9", 70.000, 215.950],
  ["M9", 70.000, 217.950],
  ["M9", 70.000, 219.950],
  ["M9", 70.000, 221.950],
  ["M9", 70.000, 223.950],
  ["M9", 78.000, 257.950],
  ["M9", 78.000, 259.950],
  ["M9", 78.000, 261.950],
  ["M9", 78.000, 263.950],
  ["M9", 78.000, 265.950],
  ["M9", 78.000, 267.950],
  ["M9", 78.000, 269.950],
  ["M9", 78.000, 271.950],
  ["M9", 78.000, 273.950],
  ["M9", 70.000, 257.950],
  ["M9", 70.000, 259.950],
  ["M9", 70.000, 261.950],
  ["M9", 70.000, 263.950],
  ["M9", 70.000, 265.950],
  ["M9", 70.000, 267.950],
  ["M9", 70.000, 269.950],
  ["M9", 70.000, 271.950],
  ["M9", 70.000, 273.950],
  ["M9", 78.000, 307.950],
  ["M9", 78.000, 309.950],
  ["M9", 78.000, 311.950],
  ["M9", 78.000, 313.950],
  ["M9", 78.000, 315.950],
  ["M9", 78.000, 317.950],
  ["M9", 78.000, 319.950],
  ["M9", 78.000, 321.950],
  ["M9", 78.000, 323.950],
  ["M9", 70.000, 307.950],
  ["M9", 70.000, 309.950],
  ["M9", 70.000, 311.950],
  ["M9", 70.000, 313.950],
  ["M9", 70.000, 315.950],
  ["M9", 70.000, 317.950],
  ["M9", 70.000, 319.950],
  ["M9", 70.000, 321.950],
  ["M9", 70.000, 323.950],
  ["M9", 78.000, 357.950],
  ["M9", 78.000, 359.950],
  ["M9", 78.000, 361.950],
  ["M9", 78.000, 363.950],
  ["M9", 78.000, 365.950],
  ["M9", 78.000, 367.950],
  ["M9", 78.000, 369.950],
  ["M9", 78.000, 371.950],
  ["M9", 78.000, 373.950],
  ["M9", 70.000, 357.950],
  ["M9", 70.000, 359.950],
  ["M9", 70.000, 361.950],
  ["M9", 70.000, 363.950],
  ["M9", 70.000, 365.950],
  ["M9", 70.000, 367.950],
  ["M9", 70.000, 369.950],
  ["M9", 70.000, 371.950],
  ["M9", 70.000, 373.950],
  ["M9", 78.000, 407.950],
  ["M9", 78.000, 409.950],
  ["M9", 78.000, 411.950],
  ["M9", 78.000, 413.950],
  ["M9", 78.000, 415.950],
  ["M9", 78.000, 417.950],
  ["M9", 78.000, 419.950],
  ["M9", 78.000, 421.950],
  ["M9", 78.000, 423.950],
  ["M9", 70.000, 407.950],
  ["M9", 70.000, 409.950],
  ["M9", 70.000, 411.950],
  ["M9", 70.000, 413.950],
  ["M9", 70.000, 415.950],
  ["M9", 70.000, 417.950],
  ["M9", 70.000, 419.950],
  ["M9", 70.000, 421.950],
  ["M9", 70.000, 423.950],
  ["M9", 78.000, 457.950],
  ["M9", 78.000, 459.950],
  ["M9", 78.000, 461.950],
  ["M9", 78.000, 463.950],
  ["M9", 78.000, 465.950],
  ["M9", 78.000, 467.950],
  ["M9", 78.000, 469.950],
  ["M9", 78.000, 471.950],
  ["M9", 78.000, 473.950],
  ["M9", 70.000, 457.950],
  ["M9", 70.000, 459.950],
  ["M9", 70.000, 461.950],
  ["M9", 70.000, 463.950],
  ["M9", 70.000, 465.950],
  ["M9", 70.000, 467.950],
  ["M9", 70.000, 469.950],
  ["M9", 70.000, 471.950],
  ["M9", 70.000, 473.950],
  ["M9", 78.000, 507.950],
  ["M9", 78.000, 509.950],
  ["M9", 78.000, 511.950],
  ["M9", 78.000, 513.950],
  ["M9", 78.000, 515.950],
  ["M9", 78.000, 517.950],
  ["M9", 78.000, 519.950],
  ["M9", 78.000, 521.950],
  ["M9", 78.000, 523.950],
  ["M9", 70.000, 507.950],
  ["M9", 70.000, 509.950],
  ["M9", 70.000, 511.950],
  ["M9", 70.000, 513.950],
  ["M9", 70.000, 515.950],
  ["M9", 70.000, 517.950],
  ["M9", 70.000, 519.950],
  ["M9", 70.000, 521.950],
  ["M9", 70.000, 523.950],
  ["M9", 126.000, 7.950],
  ["M9", 126.000, 9.950],
  ["M9", 126.000, 11.950],
  ["M9", 126.000, 13.950],
  ["M9", 126.000, 15.950],
  ["M9", 126.000, 17.950],
  ["M9", 126.000, 19.950],
  ["M9", 126.000, 21.950],
  ["M9", 126.000, 23.950],
  ["M9", 118.000, 7.950],
  ["M9", 118.000, 9.950],
  ["M9", 118.000, 11.950],
  ["M9", 118.000, 13.950],
  ["M9", 118.000, 15.950],
  ["M9", 118.000, 17.950],
  ["M9", 118.000, 19.950],
  ["M9", 118.000, 21.950],
  ["M9", 118.000, 23.950],
  ["M9", 126.000, 57.950],
  ["M9", 126.000, 59.950],
  ["M9", 126.000, 61.950],
  ["M9", 126.000, 63.950],
  ["M9", 126.000, 65.950],
  ["M9", 126.000, 67.950],
  ["M9", 126.000, 69.950],
  ["M9", 126.000, 71.950],
  ["M9", 126.000, 73.950],
  ["M9", 118.000, 57.950],
  ["M9", 118.000, 59.950],
  ["M9", 118.000, 61.950],
  ["M9", 118.000, 63.950],
  ["M9", 118.000, 65.950],
  ["M9", 118.000, 67.950],
  ["M9", 118.000, 69.950],
  ["M9", 118.000, 71.950],
  ["M9", 118.000, 73.950],
  ["M9", 126.000, 107.950],
  ["M9", 126.000, 109.950],
  ["M9", 126.000, 111.950],
  ["M9", 126.000, 113.950],
  ["M9", 126.000, 115.950],
  ["M9", 126.000, 117.950],
  ["M9", 126.000, 119.950],
  ["M9", 126.000, 121.950],
  ["M9", 126.000, 123.950],
  ["M9", 118.000, 107.950],
  ["M9", 118.000, 109.950],
  ["M9", 118.000, 111.950],
  ["M9", 118.000, 113.950],
  ["M9", 118.000, 115.950],
  ["M9", 118.000, 117.950],
  ["M9", 118.000, 119.950],
  ["M9", 118.000, 121.950],
  ["M9", 118.000, 123.950],
  ["M9", 126.000, 157.950],
  ["M9", 126.000, 159.950],
  ["M9", 126.000, 161.950],
  ["M9", 126.000, 163.950],
  ["M9", 126.000, 165.950],
  ["M9", 126.000, 167.950],
  ["M9", 126.000, 169.950],
  ["M9", 126.000, 171.950],
  ["M9", 126.000, 173.950],
  ["M9", 118.000, 157.950],
  ["M9", 118.000, 159.950],
  ["M9", 118.000, 161.950],
  ["M9", 118.000, 163.950],
  ["M9", 118.000, 165.950],
  ["M9", 118.000, 167.950],
  ["M9", 118.000, 169.950],
  ["M9", 118.000, 171.950],
  ["M9", 118.000, 173.950],
  ["M9", 126.000, 207.950],
  ["M9", 126.000, 209.950],
  ["M9", 126.000, 211.950],
  ["M9", 126.000, 213.950],
  ["M9", 126.000, 215.950],
  ["M9", 126.000, 217.950],
  ["M9", 126.000, 219.950],
  ["M9", 126.000, 221.950],
  ["M9", 126.000, 223.950],
  ["M9", 118.000, 207.950],
  ["M9", 118.000, 209.950],
  ["M9", 118.000, 211.950],
  ["M9", 118.000, 213.950],
  ["M9", 118.000, 215.950],
  ["M9", 118.000, 217.950],
  ["M9", 118.000, 219.950],
  ["M9", 118.000, 221.950],
  ["M9", 118.000, 223.950],
  ["M9", 126.000, 257.950],
  ["M9", 126.000, 259.950],
  ["M9", 126.000, 261.950],
  ["M9", 126.000, 263.950],
  ["M9", 126.000, 265.950],
  ["M9", 126.000, 267.950],
  ["M9", 126.000, 269.950],
  ["M9", 126.000, 271.950],
  ["M9", 126.000, 273.950],
  ["M9", 118.000, 257.950],
  ["M9", 118.000, 259.950],
  ["M9", 118.000, 261.950],
  ["M9", 118.000, 263.950],
  ["M9", 118.000, 265.950],
  ["M9", 118.000, 267.950],
  ["M9", 118.000, 269.950],
  ["M9", 118.000, 271.950],
  ["M9", 118.000, 273.950],
  ["M9", 126.000, 307.950],
  ["M9", 126.000, 309.950],
  ["M9", 126.000, 311.950],
  ["M9", 126.000, 313.950],
  ["M9", 126.000, 315.950],
  ["M9", 126.000, 317.950],
  ["M9", 126.000, 319.950],
  ["M9", 126.000, 321.950],
  ["M9", 126.000, 323.950],
  ["M9", 118.000, 307.950],
  ["M9", 118.000, 309.950],
  ["M9", 118.000, 311.950],
  ["M9", 118.000, 313.950],
  ["M9", 118.000, 315.950],
  ["M9", 118.000, 317.950],
  ["M9", 118.000, 319.950],
  ["M9", 118.000, 321.950],
  ["M9", 118.000, 323.950],
  ["M9", 126.000, 357.950],
  ["M9", 126.000, 359.950],
  ["M9", 126.000, 361.950],
  ["M9", 126.000, 363.950],
  ["M9", 126.000, 365.950],
  ["M9", 126.000, 367.950],
  ["M9", 126.000, 369.950],
  ["M9", 126.000, 371.950],
  ["M9", 126.000, 373.950],
  ["M9", 118.000, 357.950],
  ["M9", 118.000, 359.950],
  ["M9", 118.000, 361.950],
  ["M9", 118.000, 363.950],
  ["M9", 118.000, 365.950],
  ["M9", 118.000, 367.950],
  ["M9", 118.000, 369.950],
  ["M9", 118.000, 371.950],
  ["M9", 118.000, 373.950],
  ["M9", 126.000, 407.950],
  ["M9", 126.000, 409.950],
  ["M9", 126.000, 411.950],
  ["M9", 126.000, 413.950],
  ["M9", 126.000, 415.950],
  ["M9", 126.000, 417.950],
  ["M9", 126.000, 419.950],
  ["M9", 126.000, 421.950],
  ["M9", 126.000, 423.950],
  ["M9", 118.000, 407.950],
  ["M9", 118.000, 409.950],
  ["M9", 118.000, 411.950],
  ["M9", 118.000, 413.950],
  ["M9", 118.000, 415.950],
  ["M9", 118.000, 417.950],
  ["M9", 118.000, 419.950],
  ["M9", 118.000, 421.950],
  ["M9", 118.000, 423.950],
  ["M9", 126.000, 457.950],
  ["M9", 126.000, 459.950],
  ["M9", 126.000, 461.950],
  ["M9", 126.000, 463.950],
  ["M9", 126.000, 465.950],
  ["M9", 126.000, 467.950],
  ["M9", 126.000, 469.950],
  ["M9", 126.000, 471.950],
  ["M9", 126.000, 473.950],
  ["M9", 118.000, 457.950],
  ["M9", 118.000, 459.950],
  ["M9", 118.000, 461.950],
  ["M9", 118.000, 463.950],
  ["M9", 118.000, 465.950],
  ["M9", 118.000, 467.950],
  ["M9", 118.000, 469.950],
  ["M9", 118.000, 471.950],
  ["M9", 118.000, 473.950],
  ["M9", 126.000, 507.950],
  ["M9", 126.000, 509.950],
  ["M9", 126.000, 511.950],
  ["M9", 126.000, 513.950],
  ["M9", 126.000, 515.950],
  ["M9", 126.000, 517.950],
  ["M9", 126.000, 519.950],
  ["M9", 126.000, 521.950],
  ["M9", 126.000, 523.950],
  ["M9", 118.000, 507.950],
  ["M9", 118.000, 509.950],
  ["M9", 118.000, 511.950],
  ["M9", 118.000, 513.950],
  ["M9", 118.000, 515.950],
  ["M9", 118.000, 517.950],
  ["M9", 118.000, 519.950],
  ["M9", 118.000, 521.950],
  ["M9", 118.000, 523.950],
  ["M9", 174.000, 7.950],
  ["M9", 174.000, 9.950],
  ["M9", 174.000, 11.950],
  ["M9", 174.000, 13.950],
  ["M9", 174.000, 15.950],
  ["M9", 174.000, 17.950],
  ["M9", 174.000, 19.950],
  ["M9", 174.000, 21.950],
  ["M9", 174.000, 23.950],
  ["M9", 166.000, 7.950],
  ["M9", 166.000, 9.950],
  ["M9", 166.000, 11.950],
  ["M9", 166.000, 13.950],
  ["M9", 166.000, 15.950],
  ["M9", 166.000, 17.950],
  ["M9", 166.000, 19.950],
  ["M9", 166.000, 21.950],
  ["M9", 166.000, 23.950],
  ["M9", 174.000, 57.950],
  ["M9", 174.000, 59.950],
  ["M9", 174.000, 61.950],
  ["M9", 174.000, 63.950],
  ["M9", 174.000, 65.950],
  ["M9", 174.000, 67.950],
  ["M9", 174.000, 69.950],
  ["M9", 174.000, 71.950],
  ["M9", 174.000, 73.950],
  ["M9", 166.000, 57.950],
  ["M9", 166.000, 59.950],
  ["M9", 166.000, 61.950],
  ["M9", 166.000, 63.950],
  ["M9", 166.000, 65.950],
  ["M9", 166.000, 67.950],
  ["M9", 166.000, 69.950],
  ["M9", 166.000, 71.950],
  ["M9", 166.000, 73.950],
  ["M9", 174.000, 107.950],
  ["M9", 174.000, 109.950],
  ["M9", 174.000, 111.950],
  ["M9", 174.000, 113.950],
  ["M9", 174.000, 115.950],
  ["M9", 174.000, 117.950],
  ["M9", 174.000, 119.950],
  ["M9", 174.000, 121.950],
  ["M9", 174.000, 123.950],
  ["M9", 166.000, 107.950],
  ["M9", 166.000, 109.950],
  ["M9", 166.000, 111.950],
  ["M9", 166.000, 113.950],
  ["M9", 166.000, 115.950],
  ["M9", 166.000, 117.950],
  ["M9", 166.000, 119.950],
  ["M9", 166.000, 121.950],
  ["M9", 166.000, 123.950],
  ["M9", 174.000, 157.950],
  ["M9", 174.000, 159.950],
  ["M9", 174.000, 161.950],
  ["M9", 174.000, 163.950],
  ["M9", 174.000, 165.950],
  ["M9", 174.000, 167.950],
  ["M9", 174.000, 169.950],
  ["M9", 174.000, 171.950],
  ["M9", 174.000, 173.950],
  ["M9", 166.000, 157.950],
  ["M9", 166.000, 159.950],
  ["M9", 166.000, 161.950],
  ["M9", 166.000, 163.950],
  ["M9", 166.000, 165.950],
  ["M9", 166.000, 167.950],
  ["M9", 166.000, 169.950],
  ["M9", 166.000, 171.950],
  ["M9", 166.000, 173.950],
  ["M9", 174.000, 207.950],
  ["M9", 174.000, 209.950],
  ["M9", 174.000, 211.950],
  ["M9", 174.000, 213.950],
  ["M9", 174.000, 215.950],
  ["M9", 174.000, 217.950],
  ["M9", 174.000, 219.950],
  ["M9", 174.000, 221.950],
  ["M9", 174.000, 223.950],
  ["M9", 166.000, 207.950],
  ["M9", 166.000, 209.950],
  ["M9", 166.000, 211.950],
  ["M9", 166.000, 213.950],
  ["M9", 166.000, 215.950],
  ["M9", 166.000, 217.950],
  ["M9", 166.000, 219.950],
  ["M9", 166.000, 221.950],
  ["M9", 166.000, 223.950],
  ["M9", 174.000, 257.950],
  ["M9", 174.000, 259.950],
  ["M9", 174.000, 261.950],
  ["M9", 174.000, 263.950],
  ["M9", 174.000, 265.950],
  ["M9", 174.000, 267.950],
  ["M9", 174.000, 269.950],
  ["M9", 174.000, 271.950],
  ["M9", 174.000, 273.950],
  ["M9", 166.000, 257.950],
  ["M9", 166.000, 259.950],
  ["M9", 166.000, 261.950],
  ["M9", 166.000, 263.950],
  ["M9", 166.000, 265.950],
  ["M9", 166.000, 267.950],
  ["M9", 166.000, 269.950],
  ["M9", 166.000, 271.950],
  ["M9", 166.000, 273.950],
  ["M9", 174.000, 307.950],
  ["M9", 174.000, 309.950],
  ["M9", 174.000, 311.950],
  ["M9", 174.000, 313.950],
  ["M9", 174.000, 315.950],
  ["M9", 174.000, 317.950],
  ["M9", 174.000, 319.950],
  ["M9", 174.000, 321.950],
  ["M9", 174.000, 323.950],
  ["M9", 166.000, 307.950],
  ["M9", 166.000, 309.950],
  ["M9", 166.000, 311.950],
  ["M9", 166.000, 313.950],
  ["M9", 166.000, 315.950],
  ["M9", 166.000, 317.950],
  ["M9", 166.000, 319.950],
  ["M9", 166.000, 321.950],
  ["M9", 166.000, 323.950],
  ["M9", 174.000, 357.950],
  ["M9", 174.000, 359.950],
  ["M9", 174.000, 361.950],
  ["M9", 174.000, 363.950],
  ["M9", 174.000, 365.950],
  ["M9", 174.000, 367.950],
  ["M9", 174.000, 369.950],
  ["M9", 174.000, 371.950],
  ["M9", 174.000, 373.950],
  ["M9", 166.000, 357.950],
  ["M9", 166.000, 359.950],
  ["M9", 166.000, 361.950],
  ["M9", 166.000, 363.950],
  ["M9", 166.000, 365.950],
  ["M9", 166.000, 367.950],
  ["M9", 166.000, 369.950],
  ["M9", 166.000, 371.950],
  ["M9", 166.000, 373.950],
  ["M9", 174.000, 407.950],
  ["M9", 174.000, 409.950],
  ["M9", 174.000, 411.950],
  ["M9", 174.000, 413.950],
  ["M9", 174.000, 415.950],
  ["M9", 174.000, 417.950],
  ["M9", 174.000, 419.950],
  ["M9", 174.000, 421.950],
  ["M9", 174.000, 423.950],
  ["M9", 166.000, 407.950],
  ["M9", 166.000, 409.950],
  ["M9", 166.000, 411.950],
  ["M9", 166.000, 413.950],
  ["M9", 166.000, 415.950],
  ["M9", 166.000, 417.950],
  ["M9", 166.000, 419.950],
  ["M9", 166.000, 421.950],
  ["M9", 166.000, 423.950],
  ["M9", 174.000, 457.950],
  ["M9", 174.000, 459.950],
  ["M9", 174.000, 461.950],
  ["M9", 174.000, 463.950],
  ["M9", 174.000, 465.950],
  ["M9", 174.000, 467.950],
  ["M9", 174.000, 469.950],
  ["M9", 174.000, 471.950],
  ["M9", 174.000, 473.950],
  ["M9", 166.000, 457.950],
  ["M9", 166.000, 459.950],
  ["M9", 166.000, 461.950],
  ["M9", 166.000, 463.950],
  ["M9", 166.000, 465.950],
  ["M9", 166.000, 467.950],
  ["M9", 166.000, 469.950],
  ["M9", 166.000, 471.950],
  ["M9", 166.000, 473.950],
  ["M9", 174.000, 507.950],
  ["M9", 174.000, 509.950],
  ["M9", 174.000, 511.950],
  ["M9", 174.000, 513.950],
  ["M9", 174.000, 515.950],
  ["M9", 174.000, 517.950],
  ["M9", 174.000, 519.950],
  ["M9", 174.000, 521.950],
  ["M9", 174.000, 523.950],
  ["M9", 166.000, 507.950],
  ["M9", 166.000, 509.950],
  ["M9", 166.000, 511.950],
  ["M9", 166.000, 513.950],
  ["M9", 166.000, 515.950],
  ["M9", 166.000, 517.950],
  ["M9", 166.000, 519.950],
  ["M9", 166.000, 521.950],
  ["M9", 166.000, 523.950],
]
sources.VSS = [
  ["M9", 50.000, 32.950],
  ["M9", 50.000, 34.950],
  ["M9", 50.000, 36.950],
  ["M9", 50.000, 38.950],
  ["M9", 50.000, 40.950],
  ["M9", 50.000, 42.950],
  ["M9", 50.000, 44.950],
  ["M9", 50.000, 46.950],
  ["M9", 50.000, 48.950],
  ["M9", 42.000, 32.950],
  ["M9", 42.000, 34.950],
  ["M9", 42.000, 36.950],
  ["M9", 42.000, 38.950],
  ["M9", 42.000, 40.950],
  ["M9", 42.000, 42.950],
  ["M9", 42.000, 44.950],
  ["M9", 42.000, 46.950],
  ["M9", 42.000, 48.950],
  ["M9", 50.000, 82.950],
  ["M9", 50.000, 84.950],
  ["M9", 50.000, 86.950],
  ["M9", 50.000, 88.950],
  ["M9", 50.000, 90.950],
  ["M9", 50.000, 92.950],
  ["M9", 50.000, 94.950],
  ["M9", 50.000, 96.950],
  ["M9", 50.000, 98.950],
  ["M9", 42.000, 82.950],
  ["M9", 42.000, 84.950],
  ["M9", 42.000, 86.950],
  ["M9", 42.000, 88.950],
  ["M9", 42.000, 90.950],
  ["M9", 42.000, 92.950],
  ["M9", 42.000, 94.950],
  ["M9", 42.000, 96.950],
  ["M9", 42.000, 98.950],
  ["M9", 50.000, 132.950],
  ["M9", 50.000, 134.950],
  ["M9", 50.000, 136.950],
  ["M9", 50.000, 138.950],
  ["M9", 50.000, 140.950],
  ["M9", 50.000, 142.950],
  ["M9", 50.000, 144.950],
  ["M9", 50.000, 146.950],
  ["M9", 50.000, 148.950],
  ["M9", 42.000, 132.950],
  ["M9", 42.000, 134.950],
  ["M9", 42.000, 136.950],
  ["M9", 42.000, 138.950],
  ["M9", 42.000, 140.950],
  ["M9", 42.000, 142.950],
  ["M9", 42.000, 144.950],
  ["M9", 42.000, 146.950],
  ["M9", 42.000, 148.950],
  ["M9", 50.000, 182.950],
  ["M9", 50.000, 184.950],
  ["M9", 50.000, 186.950],
  ["M9", 50.000, 188.950],
  ["M9", 50.000, 190.950],
  ["M9", 50.000, 192.950],
  ["M9", 50.000, 194.950],
  ["M9", 50.000, 196.950],
  ["M9", 50.000, 198.950],
  ["M9", 42.000, 182.950],
  ["M9", 42.000, 184.950],
  ["M9", 42.000, 186.950],
  ["M9", 42.000, 188.950],
  ["M9", 42.000, 190.950],
  ["M9", 42.000, 192.950],
  ["M9", 42.000, 194.950],
  ["M9", 42.000, 196.950],
  ["M9", 42.000, 198.950],
  ["M9", 50.000, 232.950],
  ["M9", 50.000, 234.950],
  ["M9", 50.000, 236.950],
  ["M9", 50.000, 238.950],
  ["M9", 50.000, 240.950],
  ["M9", 50.000, 242.950],
  ["M9", 50.000, 244.950],
  ["M9", 50.000, 246.950],
  ["M9", 50.000, 248.950],
  ["M9", 42.000, 232.950],
  ["M9", 42.000, 234.950],
  ["M9", 42.000, 236.950],
  ["M9", 42.000, 238.950],
  ["M9", 42.000, 240.950],
  ["M9", 42.000, 242.950],
  ["M9", 42.000, 244.950],
  ["M9", 42.000, 246.950],
  ["M9", 42.000, 248.950],
  ["M9", 50.000, 282.950],
  ["M9", 50.000, 284.950],
  ["M9", 50.000, 286.950],
  ["M9", 50.000, 288.950],
  ["M9", 50.000, 290.950],
  ["M9", 50.000, 292.950],
  ["M9", 50.000, 294.950],
  ["M9", 50.000, 296.950],
  ["M9", 50.000, 298.950],
  ["M9", 42.000, 282.950],
  ["M9", 42.000, 284.950],
  ["M9", 42.000, 286.950],
  ["M9", 42.000, 288.950],
  ["M9", 42.000, 290.950],
  ["M9", 42.000, 292.950],
  ["M9", 42.000, 294.950],
  ["M9", 42.000, 296.950],
  ["M9", 42.000, 298.950],
  ["M9", 50.000, 332.950],
  ["M9", 50.000, 334.950],
  ["M9", 50.000, 336.950],
  ["M9", 50.000, 338.950],
  ["M9", 50.000, 340.950],
  ["M9", 50.000, 342.950],
  ["M9", 50.000, 344.950],
  ["M9", 50.000, 346.950],
  ["M9", 50.000, 348.950],
  ["M9", 42.000, 332.950],
  ["M9", 42.000, 334.950],
  ["M9", 42.000, 336.950],
  ["M9", 42.000, 338.950],
  ["M9", 42.000, 340.950],
  ["M9", 42.000, 342.950],
  ["M9", 42.000, 344.950],
  ["M9", 42.000, 346.950],
  ["M9", 42.000, 348.950],
  ["M9", 50.000, 382.950],
  ["M9", 50.000, 384.950],
  ["M9", 50.000, 386.950],
  ["M9", 50.000, 388.950],
  ["M9", 50.000, 390.950],
  ["M9", 50.000, 392.950],
  ["M9", 50.000, 394.950],
  ["M9", 50.000, 396.950],
  ["M9", 50.000, 398.950],
  ["M9", 42.000, 382.950],
  ["M9", 42.000, 384.950],
  ["M9", 42.000, 386.950],
  ["M9", 42.000, 388.950],
  ["M9", 42.000, 390.950],
  ["M9", 42.000, 392.950],
  ["M9", 42.000, 394.950],
  ["M9", 42.000, 396.950],
  ["M9", 42.000, 398.950],
  ["M9", 50.000, 432.950],
  ["M9", 50.000, 434.950],
  ["M9", 50.000, 436.950],
  ["M9", 50.000, 438.950],
  ["M9", 50.000, 440.950],
  ["M9", 50.000, 442.950],
  ["M9", 50.000, 444.950],
  ["M9", 50.000, 446.950],
  ["M9", 50.000, 448.950],
  ["M9", 42.000, 432.950],
  ["M9", 42.000, 434.950],
  ["M9", 42.000, 436.950],
  ["M9", 42.000, 438.950],
  ["M9", 42.000, 440.950],
  ["M9", 42.000, 442.950],
  ["M9", 42.000, 444.950],
  ["M9", 42.000, 446.950],
  ["M9", 42.000, 448.950],
  ["M9", 50.000, 482.950],
  ["M9", 50.000, 484.950],
  ["M9", 50.000, 486.950],
  ["M9", 50.000, 488.950],
  ["M9", 50.000, 490.950],
  ["M9", 50.000, 492.950],
  ["M9", 50.000, 494.950],
  ["M9", 50.000, 496.950],
  ["M9", 50.000, 498.950],
  ["M9", 42.000, 482.950],
  ["M9", 42.000, 484.950],
  ["M9", 42.000, 486.950],
  ["M9", 42.000, 488.950],
  ["M9", 42.000, 490.950],
  ["M9", 42.000, 492.950],
  ["M9", 42.000, 494.950],
  ["M9", 42.000, 496.950],
  ["M9", 42.000, 498.950],
  ["M9", 98.000, 32.950],
  ["M9", 98.000, 34.950],
  ["M9", 98.000, 36.950],
  ["M9", 98.000, 38.950],
  ["M9", 98.000, 40.950],
  ["M9", 98.000, 42.950],
  ["M9", 98.000, 44.950],
  ["M9", 98.000, 46.950],
  ["M9", 98.000, 48.950],
  ["M9", 90.000, 32.950],
  ["M9", 90.000, 34.950],
  ["M9", 90.000, 36.950],
  ["M9", 90.000, 38.950],
  ["M9", 90.000, 40.950],
  ["M9", 90.000, 42.950],
  ["M9", 90.000, 44.950],
  ["M9", 90.000, 46.950],
  ["M9", 90.000, 48.950],
  ["M9", 98.000, 82.950],
  ["M9", 98.000, 84.950],
  ["M9", 98.000, 86.950],
  ["M9", 98.000, 88.950],
  ["M9", 98.000, 90.950],
  ["M9", 98.000, 92.950],
  ["M9", 98.000, 94.950],
  ["M9", 98.000, 96.950],
  ["M9", 98.000, 98.950],
  ["M9", 90.000, 82.950],
  ["M9", 90.000, 84.950],
  ["M9", 90.000, 86.950],
  ["M9", 90.000, 88.950],
  ["M9", 90.000, 90.950],
  ["M9", 90.000, 92.950],
  ["M9", 90.000, 94.950],
  ["M9", 90.000, 96.950],
  ["M9", 90.000, 98.950],
  ["M9", 98.000, 132.950],
  ["M9", 98.000, 134.950],
  ["M9", 98.000, 136.950],
  ["M9", 98.000, 138.950],
  ["M9", 98.000, 140.950],
  ["M9", 98.000, 142.950],
  ["M9", 98.000, 144.950],
  ["M9", 98.000, 146.950],
  ["M9", 98.000, 148.950],
  ["M9", 90.000, 132.950],
  ["M9", 90.000, 134.950],
  ["M9", 90.000, 136.950],
  ["M9", 90.000, 138.950],
  ["M9", 90.000, 140.950],
  ["M9", 90.000, 142.950],
  ["M9", 90.000, 144.950],
  ["M9", 90.000, 146.950],
  ["M9", 90.000, 148.950],
  ["M9", 98.000, 182.950],
  ["M9", 98.000, 184.950],
  ["M9", 98.000, 186.950],
  ["M9", 98.000, 188.950],
  ["M9", 98.000, 190.950],
  ["M9", 98.000, 192.950],
  ["M9", 98.000, 194.950],
  ["M9", 98.000, 196.950],
  ["M9", 98.000, 198.950],
  ["M9", 90.000, 182.950],
  ["M9", 90.000, 184.950],
  ["M9", 90.000, 186.950],
  ["M9", 90.000, 188.950],
  ["M9", 90.000, 190.950],
  ["M9", 90.000, 192.950],
  ["M9", 90.000, 194.950],
  ["M9", 90.000, 196.950],
  ["M9", 90.000, 198.950],
  ["M9", 98.000, 232.950],
  ["M9", 98.000, 234.950],
  ["M9", 98.000, 236.950],
  ["M9", 98.000, 238.950],
  ["M9", 98.000, 240.950],
  ["M9", 98.000, 242.950],
  ["M9", 98.000, 244.950],
  ["M9", 98.000, 246.950],
  ["M9", 98.000, 248.950],
  ["M9", 90.000, 232.950],
  ["M9", 90.000, 234.950],
  ["M9", 90.000, 236.950],
  ["M9", 90.000, 238.950],
  ["M9", 90.000, 240.950],
  ["M9", 90.000, 242.950],
  ["M9", 90.000, 244.950],
  ["M9", 90.000, 246.950],
  ["M9", 90.000, 248.950],
  ["M9", 98.000, 282.950],
  ["M9", 98.000, 284.950],
  ["M9", 98.000, 286.950],
  ["M9", 98.000, 288.950],
  ["M9", 98.000, 290.950],
  ["M9", 98.000, 292.950],
  ["M9", 98.000, 294.950],
  ["M9", 98.000, 296.950],
  ["M9", 98.000, 298.950],
  ["M9", 90.000, 282.950],
  ["M9", 90.000, 284.950],
  ["M9", 90.000, 286.950],
  ["M9", 90.000, 288.950],
  ["M9", 90.000, 290.950],
  ["M9", 90.000, 292.950],
  ["M9", 90.000, 294.950],
  ["M9", 90.000, 296.950],
  ["M9", 90.000, 298.950],
  ["M9", 98.000, 332.950],
  ["M9", 98.000, 334.950],
  ["M9", 98.000, 336.950],
  ["M9", 98.000, 338.950],
  ["M9", 98.000, 340.950],
  ["M9", 98.000, 342.950],
  ["M9", 98.000, 344.950],
  ["M9", 98.000, 346.950],
  ["M9", 98.000, 348.950],
  ["M9", 90.000, 332.950],
  ["M9", 90.000, 334.950],
  ["M9", 90.000, 336.950],
  ["M9", 90.000, 338.950],
  ["M9", 90.000, 340.950],
  ["M9", 90.000, 342.950],
  ["M9", 90.000, 344.950],
  ["M9", 90.000, 346.950],
  ["M9", 90.000, 348.950],
  ["M9", 98.000, 382.950],
  ["M9", 98.000, 384.950],
  ["M9", 98.000, 386.950],
  ["M9", 98.000, 388.950],
  ["M9", 98.000, 390.950],
  ["M9", 98.000, 392.950],
  ["M9", 98.000, 394.950],
  ["M9", 98.000, 396.950],
  ["M9", 98.000, 398.950],
  ["M9", 90.000, 382.950],
  ["M9", 90.000, 384.950],
  ["M9", 90.000, 386.950],
  ["M9", 90.000, 388.950],
  ["M9", 90.000, 390.950],
  ["M9", 90.000, 392.950],
  ["M9", 90.000, 394.950],
  ["M9", 90.000, 396.950],
  ["M9", 90.000, 398.950],
  ["M9", 98.000, 432.950],
  ["M9", 98.000, 434.950],
  ["M9", 98.000, 436.950],
  ["M9", 98.000, 438.950],
  ["M9", 98.000, 440.950],
  ["M9", 98.000, 442.950],
  ["M9", 98.000, 444.950],
  ["M9", 98.000, 446.950],
  ["M9", 98.000, 448.950],
  ["M9", 90.000, 432.950],
  ["M9", 90.000, 434.950],
  ["M9", 90.000, 436.950],
  ["M9", 90.000, 438.950],
  ["M9", 90.000, 440.950],
  ["M9", 90.000, 442.950],
  ["M9", 90.000, 444.950],
  ["M9", 90.000, 446.950],
  ["M9", 90.000, 448.950],
  ["M9", 98.000, 482.950],
  ["M9", 98.000, 484.950],
  ["M9", 98.000, 486.950],
  ["M9", 98.000, 488.950],
  ["M9", 98.000, 490.950],
  ["M9", 98.000, 492.950],
  ["M9", 98.000, 494.950],
  ["M9", 98.000, 496.950],
  ["M9", 98.000, 498.950],
  ["M9", 90.000, 482.950],
  ["M9", 90.000, 484.950],
  ["M9", 90.000, 486.950],
  ["M9", 90.000, 488.950],
  ["M9", 90.000, 490.950],
  ["M9", 90.000, 492.950],
  ["M9", 90.000, 494.950],
  ["M9", 90.000, 496.950],
  ["M9", 90.000, 498.950],
  ["M9", 146.000, 32.950],
  ["M9", 146.000, 34.950],
  ["M9", 146.000, 36.950],
  ["M9", 146.000, 38.950],
  ["M9", 146.000, 40.950],
  ["M9", 146.000, 42.950],
  ["M9", 146.000, 44.950],
  ["M9", 146.000, 46.950],
  ["M9", 146.000, 48.950],
  ["M9", 138.000, 32.950],
  ["M9", 138.000, 34.950],
  ["M9", 138.000, 36.950],
  ["M9", 138.000, 38.950],
  ["M9", 138.000, 40.950],
  ["M9", 138.000, 42.950],
  ["M9", 138.000, 44.950],
  ["M9", 138.000, 46.950],
  ["M9", 138.000, 48.950],
  ["M9", 146.000, 82.950],
  ["M9", 146.000, 84.950],
  ["M9", 146.000, 86.950],
  ["M9", 146.000, 88.950],
  ["M9", 146.000, 90.950],
  ["M9", 146.000, 92.950],
  ["M9", 146.000, 94.950],
  ["M9", 146.000, 96.950],
  ["M9", 146.000, 98.950],
  ["M9", 138.000, 82.950],
  ["M9", 138.000, 84.950],
  ["M9", 138.000, 86.950],
  ["M9", 138.000, 88.950],
  ["M9", 138.000, 90.950],
  ["M9", 138.000, 92.950],
  ["M9", 138.000, 94.950],
  ["M9", 138.000, 96.950],
  ["M9", 138.000, 98.950],
  ["M9", 146.000, 132.950],
  ["M9", 146.000, 134.950],
  ["M9", 146.000, 136.950],
  ["M9", 146.000, 138.950],
  ["M9", 146.000, 140.950],
  ["M9", 146.000, 142.950],
  ["M9", 146.000, 144.950],
  ["M9", 146.000, 146.950],
  ["M9", 146.000, 148.950],
  ["M9", 138.000, 132.950],
  ["M9", 138.000, 134.950],
  ["M9", 138.000, 136.950],
  ["M9", 138.000, 138.950],
  ["M9", 138.000, 140.950],
  ["M9", 138.000, 142.950],
  ["M9", 138.000, 144.950],
  ["M9", 138.000, 146.950],
  ["M9", 138.000, 148.950],
  ["M9", 146.000, 182.950],
  ["M9", 146.000, 184.950],
  ["M9", 146.000, 186.950],
  ["M9", 146.000, 188.950],
  ["M9", 146.000, 190.950],
  ["M9", 146.000, 192.950],
  ["M9", 146.000, 194.950],
  ["M9", 146.000, 196.950],
  ["M9", 146.000, 198.950],
  ["M9", 138.000, 182.950],
  ["M9", 138.000, 184.950],
  ["M9", 138.000, 186.950],
  ["M9", 138.000, 188.950],
  ["M9", 138.000, 190.950],
  ["M9", 138.000, 192.950],
  ["M9", 138.000, 194.950],
  ["M9", 138.000, 196.950],
  ["M9", 138.000, 198.950],
  ["M9", 146.000, 232.950],
  ["M9", 146.000, 234.950],
  ["M9", 146.000, 236.950],
  ["M9", 146.000, 238.950],
  ["M9", 146.000, 240.950],
  ["M9", 146.000, 242.950],
  ["M9", 146.000, 244.950],
  ["M9", 146.000, 246.950],
  ["M9", 146.000, 248.950],
  ["M9", 138.000, 232.950],
  ["M9", 138.000, 234.950],
  ["M9", 138.000, 236.950],
  ["M9", 138.000, 238.950],
  ["M9", 138.000, 240.950],
  ["M9", 138.000, 242.950],
  ["M9", 138.000, 244.950],
  ["M9", 138.000, 246.950],
  ["M9", 138.000, 248.950],
  ["M9", 146.000, 282.950],
  ["M9", 146.000, 284.950],
  ["M9", 146.000, 286.950],
  ["M9", 146.000, 288.950],
  ["M9", 146.000, 290.950],
  ["M9", 146.000, 292.950],
  ["M9", 146.000, 294.950],
  ["M9", 146.000, 296.950],
  ["M9", 146.000, 298.950],
  ["M9", 138.000, 282.950],
  ["M9", 138.000, 284.950],
  ["M9", 138.000, 286.950],
  ["M9", 138.000, 288.950],
  ["M9", 138.000, 290.950],
  ["M9", 138.000, 292.950],
  ["M9", 138.000, 294.950],
  ["M9", 138.000, 296.950],
  ["M9", 138.000, 298.950],
  ["M9", 146.000, 332.950],
  ["M9", 146.000, 334.950],
  ["M9", 146.000, 336.950],
  ["M9", 146.000, 338.950],
  ["M9", 146.000, 340.950],
  ["M9", 146.000, 342.950],
  ["M9", 146.000, 344.950],
  ["M9", 146.000, 346.950],
  ["M9", 146.000, 348.950],
  ["M9", 138.000, 332.950],
  ["M9", 138.000, 334.950],
  ["M9", 138.000, 336.950],
  ["M9", 138.000, 338.950],
  ["M9", 138.000, 340.950],
  ["M9", 138.000, 342.950],
  ["M9", 138.000, 344.950],
  ["M9", 138.000, 346.950],
  ["M9", 138.000, 348.950],
  ["M9", 146.000, 382.950],
  ["M9", 146.000, 384.950],
  ["M9", 146.000, 386.950],
  ["M9", 146.000, 388.950],
  ["M9", 146.000, 390.950],
  ["M9", 146.000, 392.950],
  ["M9", 146.000, 394.950],
  ["M9", 146.000, 396.950],
  ["M9", 146.000, 398.950],
  ["M9", 138.000, 382.950],
  ["M9", 138.000, 384.950],
  ["M9", 138.000, 386.950],
  ["M9", 138.000, 388.950],
  ["M9", 138.000, 390.950],
  ["M9", 138.000, 392.950],
  ["M9", 138.000, 394.950],
  ["M9", 138.000, 396.950],
  ["M9", 138.000, 398.950],
  ["M9", 146.000, 432.950],
  ["M9", 146.000, 434.950],
  ["M9", 146.000, 436.950],
  ["M9", 146.000, 438.950],
  ["M9", 146.000, 440.950],
  ["M9", 146.000, 442.950],
  ["M9", 146.000, 444.950],
  ["M9", 146.000, 446.950],
  ["M9", 146.000, 448.950],
  ["M9", 138.000, 432.950],
  ["M9", 138.000, 434.950],
  ["M9", 138.000, 436.950],
  ["M9", 138.000, 438.950],
  ["M9", 138.000, 440.950],
  ["M9", 138.000, 442.950],
  ["M9", 138.000, 444.950],
  ["M9", 138.000, 446.950],
  ["M9", 138.000, 448.950],
  ["M9", 146.000, 482.950],
  ["M9", 146.000, 484.950],
  ["M9", 146.000, 486.950],
  ["M9", 146.000, 488.950],
  ["M9", 146.000, 490.950],
  ["M9", 146.000, 492.950],
  ["M9", 146.000, 494.950],
  ["M9", 146.000, 496.950],
  ["M9", 146.000, 498.950],
  ["M9", 138.000, 482.950],
  ["M9", 138.000, 484.950],
  ["M9", 138.000, 486.950],
  ["M9", 138.000, 488.950],
  ["M9", 138.000, 490.950],
  ["M9", 138.000, 492.950],
  ["M9", 138.000, 494.950],
  ["M9", 138.000, 496.950],
  ["M9", 138.000, 498.950],
  ["M9", 202.000, 32.950],
  ["M9", 202.000, 34.950],
  ["M9", 202.000, 36.950],
  ["M9", 202.000, 38.950],
  ["M9", 202.000, 40.950],
  ["M9", 202.000, 42.950],
  ["M9", 202.000, 44.950],
  ["M9", 202.000, 46.950],
  ["M9", 202.000, 48.950],
  ["M9", 194.000, 32.950],
  ["M9", 194.000, 34.950],
  ["M9", 194.000, 36.950],
  ["M9", 194.000, 38.950],
  ["M9", 194.000, 40.950],
  ["M9", 194.000, 42.950],
  ["M9", 194.000, 44.950],
  ["M9", 194.000, 46.950],
  ["M9", 194.000, 48.950],
  ["M9", 202.000, 82.950],
  ["M9", 202.000, 84.950],
  ["M9", 202.000, 86.950],
  ["M9", 202.000, 88.950],
  ["M9", 202.000, 90.950],
  ["M9", 202.000, 92.950],
  ["M9", 202.000, 94.950],
  ["M9", 202.000, 96.950],
  ["M9", 202.000, 98.950],
  ["M9", 194.000, 82.950],
  ["M9", 194.000, 84.950],
  ["M9", 194.000, 86.950],
  ["M9", 194.000, 88.950],
  ["M9", 194.000, 90.950],
  ["M9", 194.000, 92.950],
  ["M9", 194.000, 94.950],
  ["M9", 194.000, 96.950],
  ["M9", 194.000, 98.950],
  ["M9", 202.000, 132.950],
  ["M9", 202.000, 134.950],
  ["M9", 202.000, 136.950],
  ["M9", 202.000, 138.950],
  ["M9", 202.000, 140.950],
  ["M9", 202.000, 142.950],
  ["M9", 202.000, 144.950],
  ["M9", 202.000, 146.950],
  ["M9", 202.000, 148.950],
  ["M9", 194.000, 132.950],
  ["M9", 194.000, 134.950],
  ["M9", 194.000, 136.950],
  ["M9", 194.000, 138.950],
  ["M9", 194.000, 140.950],
  ["M9", 194.000, 142.950],
  ["M9", 194.000, 144.950],
  ["M9", 194.000, 146.950],
  ["M9", 194.000, 148.950],
  ["M9", 202.000, 182.950],
  ["M9", 202.000, 184.950],
  ["M9", 202.000, 186.950],
  ["M9", 202.000, 188.950],
  ["M9", 202.000, 190.950],
  ["M9", 202.000, 192.950],
  ["M9", 202.000, 194.950],
  ["M9", 202.000, 196.950],
  ["M9", 202.000, 198.950],
  ["M9", 194.000, 182.950],
  ["M9", 194.000, 184.950],
  ["M9", 194.000, 186.950],
  ["M9", 194.000, 188.950],
  ["M9", 194.000, 190.950],
  ["M9", 194.000, 192.950],
  ["M9", 194.000, 194.950],
  ["M9", 194.000, 196.950],
  ["M9", 194.000, 198.950],
  ["M9", 202.000, 232.950],
  ["M9", 202.000, 234.950],
  ["M9", 202.000, 236.950],
  ["M9", 202.000, 238.950],
  ["M9", 202.000, 240.950],
  ["M9", 202.000, 242.950],
  ["M9", 202.000, 244.950],
  ["M9", 202.000, 246.950],
  ["M9", 202.000, 248.950],
  ["M9", 194.000, 232.950],
  ["M9", 194.000, 234.950],
  ["M9", 194.000, 236.950],
  ["M9", 194.000, 238.950],
  ["M9", 194.000, 240.950],
  ["M9", 194.000, 242.950],
  ["M9", 194.000, 244.950],
  ["M9", 194.000, 246.950],
  ["M9", 194.000, 248.950],
  ["M9", 202.000, 282.950],
  ["M9", 202.000, 284.950],
  ["M9", 202.000, 286.950],
  ["M9", 202.000, 288.950],
  ["M9", 202.000, 290.950],
  ["M9", 202.000, 292.950],
  ["M9", 202.000, 294.950],
  ["M9", 202.000, 296.950],
  ["M9", 202.000, 298.950],
  ["M9", 194.000, 282.950],
  ["M9", 194.000, 284.950],
  ["M9", 194.000, 286.950],
  ["M9", 194.000, 288.950],
  ["M9", 194.000, 290.950],
  ["M9", 194.000, 292.950],
  ["M9", 194.000, 294.950],
  ["M9", 194.000, 296.950],
  ["M9", 194.000, 298.950],
  ["M9", 202.000, 332.950],
  ["M9", 202.000, 334.950],
  ["M9", 202.000, 336.950],
  ["M9", 202.000, 338.950],
  ["M9", 202.000, 340.950],
  ["M9", 202.000, 342.950],
  ["M9", 202.000, 344.950],
  ["M9", 202.000, 346.950],
  ["M9", 202.000, 348.950],
  ["M9", 194.000, 332.950],
  ["M9", 194.000, 334.950],
  ["M9", 194.000, 336.950],
  ["M9", 194.000, 338.950],
  ["M9", 194.000, 340.950],
  ["M9", 194.000, 342.950],
  ["M9", 194.000, 344.950],
  ["M9", 194.000, 346.950],
  ["M9", 194.000, 348.950],
  ["M9", 202.000, 382.950],
  ["M9", 202.000, 384.950],
  ["M9", 202.000, 386.950],
  ["M9", 202.000, 388.950],
  ["M9", 202.000, 390.950],
  ["M9", 202.000, 392.950],
  ["M9", 202.000, 394.950],
  ["M9", 202.000, 396.950],
  ["M9", 202.000, 398.950],
  ["M9", 194.000, 382.950],
  ["M9", 194.000, 384.950],
  ["M9", 194.000, 386.950],
  ["M9", 194.000, 388.950],
  ["M9", 194.000, 390.950],
  ["M9", 194.000, 392.950],
  ["M9", 194.000, 394.950],
  ["M9", 194.000, 396.950],
  ["M9", 194.000, 398.950],
  ["M9", 202.000, 432.950],
  ["M9", 202.000, 434.950],
  ["M9", 202.000, 436.950],
  ["M9", 202.000, 438.950],
  ["M9", 202.000, 440.950],
  ["M9", 202.000, 442.950],
  ["M9", 202.000, 444.950],
  ["M9", 202.000, 446.950],
  ["M9", 202.000, 448.950],
  ["M9", 194.000, 432.950],
  ["M9", 194.000, 434.950],
  ["M9", 194.000, 436.950],
  ["M9", 194.000, 438.950],
  ["M9", 194.000, 440.950],
  ["M9", 194.000, 442.950],
  ["M9", 194.000, 444.950],
  ["M9", 194.000, 446.950],
  ["M9", 194.000, 448.950],
  ["M9", 202.000, 482.950],
  ["M9", 202.000, 484.950],
  ["M9", 202.000, 486.950],
  ["M9", 202.000, 488.950],
  ["M9", 202.000, 490.950],
  ["M9", 202.000, 492.950],
  ["M9", 202.000, 494.950],
  ["M9", 202.000, 496.950],
  ["M9", 202.000, 498.950],
  ["M9", 194.000, 482.950],
  ["M9", 194.000, 484.950],
  ["M9", 194.000, 486.950],
  ["M9", 194.000, 488.950],
  ["M9", 194.000, 490.950],
  ["M9", 194.000, 492.950],
  ["M9", 194.000, 494.950],
  ["M9", 194.000, 496.950],
  ["M9", 194.000, 498.950],
]
