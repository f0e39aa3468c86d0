# Power feed points of rtu_top, written by flow/scripts/bumps.tcl from the M9 straps
# 195 bumps on a 25.0 um grid, VDD and VSS alternating, 16.0 um pads
[power]
sources.VDD = [["M9", 16.780, 5.500], ["M9", 16.780, 7.500], ["M9", 16.780, 9.500], ["M9", 16.780, 11.500], ["M9", 16.780, 13.500], ["M9", 16.780, 15.500], ["M9", 16.780, 17.500], ["M9", 16.780, 19.500], ["M9", 16.780, 55.500], ["M9", 16.780, 57.500], ["M9", 16.780, 59.500], ["M9", 16.780, 61.500], ["M9", 16.780, 63.500], ["M9", 16.780, 65.500], ["M9", 16.780, 67.500], ["M9", 16.780, 69.500], ["M9", 16.780, 105.500], ["M9", 16.780, 107.500], ["M9", 16.780, 109.500], ["M9", 16.780, 111.500], ["M9", 16.780, 113.500], ["M9", 16.780, 115.500], ["M9", 16.780, 117.500], ["M9", 16.780, 119.500], ["M9", 16.780, 155.500], ["M9", 16.780, 157.500], ["M9", 16.780, 159.500], ["M9", 16.780, 161.500], ["M9", 16.780, 163.500], ["M9", 16.780, 165.500], ["M9", 16.780, 167.500], ["M9", 16.780, 169.500], ["M9", 16.780, 205.500], ["M9", 16.780, 207.500], ["M9", 16.780, 209.500], ["M9", 16.780, 211.500], ["M9", 16.780, 213.500], ["M9", 16.780, 215.500], ["M9", 16.780, 217.500], ["M9", 16.780, 219.500], ["M9", 16.780, 255.500], ["M9", 16.780, 257.500], ["M9", 16.780, 259.500], ["M9", 16.780, 261.500], ["M9", 16.780, 263.500], ["M9", 16.780, 265.500], ["M9", 16.780, 267.500], ["M9", 16.780, 269.500], ["M9", 16.780, 305.500], ["M9", 16.780, 307.500], ["M9", 16.780, 309.500], ["M9", 16.780, 311.500], ["M9", 16.780, 313.500], ["M9", 16.780, 315.500], ["M9", 16.780, 317.500], ["M9", 16.780, 319.500], ["M9", 16.780, 355.500], ["M9", 16.780, 357.500], ["M9", 16.780, 359.500], ["M9", 16.780, 361.500], ["M9", 16.780, 363.500], ["M9", 16.780, 365.500], ["M9", 16.780, 367.500], ["M9", 16.780, 369.500], ["M9", 41.780, 30.500], ["M9", 41.780, 32.500], ["M9", 41.780, 34.500], ["M9", 41.780, 36.500], ["M9", 41.780, 38.500], ["M9", 41.780, 40.500], ["M9", 41.780, 42.500], ["M9", 41.780, 44.500], ["M9", 41.780, 80.500], ["M9", 41.780, 82.500], ["M9", 41.780, 84.500], ["M9", 41.780, 86.500], ["M9", 41.780, 88.500], ["M9", 41.780, 90.500], ["M9", 41.780, 92.500], ["M9", 41.780, 94.500], ["M9", 41.780, 130.500], ["M9", 41.780, 132.500], ["M9", 41.780, 134.500], ["M9", 41.780, 136.500], ["M9", 41.780, 138.500], ["M9", 41.780, 140.500], ["M9", 41.780, 142.500], ["M9", 41.780, 144.500], ["M9", 41.780, 180.500], ["M9", 41.780, 182.500], ["M9", 41.780, 184.500], ["M9", 41.780, 186.500], ["M9", 41.780, 188.500], ["M9", 41.780, 190.500], ["M9", 41.780, 192.500], ["M9", 41.780, 194.500], ["M9", 41.780, 230.500], ["M9", 41.780, 232.500], ["M9", 41.780, 234.500], ["M9", 41.780, 236.500], ["M9", 41.780, 238.500], ["M9", 41.780, 240.500], ["M9", 41.780, 242.500], ["M9", 41.780, 244.500], ["M9", 41.780, 280.500], ["M9", 41.780, 282.500], ["M9", 41.780, 284.500], ["M9", 41.780, 286.500], ["M9", 41.780, 288.500], ["M9", 41.780, 290.500], ["M9", 41.780, 292.500], ["M9", 41.780, 294.500], ["M9", 41.780, 330.500], ["M9", 41.780, 332.500], ["M9", 41.780, 334.500], ["M9", 41.780, 336.500], ["M9", 41.780, 338.500], ["M9", 41.780, 340.500], ["M9", 41.780, 342.500], ["M9", 41.780, 344.500], ["M9", 66.780, 5.500], ["M9", 66.780, 7.500], ["M9", 66.780, 9.500], ["M9", 66.780, 11.500], ["M9", 66.780, 13.500], ["M9", 66.780, 15.500], ["M9", 66.780, 17.500], ["M9", 66.780, 19.500], ["M9", 66.780, 55.500], ["M9", 66.780, 57.500], ["M9", 66.780, 59.500], ["M9", 66.780, 61.500], ["M9", 66.780, 63.500], ["M9", 66.780, 65.500], ["M9", 66.780, 67.500], ["M9", 66.780, 69.500], ["M9", 66.780, 105.500], ["M9", 66.780, 107.500], ["M9", 66.780, 109.500], ["M9", 66.780, 111.500], ["M9", 66.780, 113.500], ["M9", 66.780, 115.500], ["M9", 66.780, 117.500], ["M9", 66.780, 119.500], ["M9", 66.780, 155.500], ["M9", 66.780, 157.500], ["M9", 66.780, 159.500], ["M9", 66.780, 161.500], ["M9", 66.780, 163.500], ["M9", 66.780, 165.500], ["M9", 66.780, 167.500], ["M9", 66.780, 169.500], ["M9", 66.780, 205.500], ["M9", 66.780, 207.500], ["M9", 66.780, 209.500], ["M9", 66.780, 211.500], ["M9", 66.780, 213.500], ["M9", 66.780, 215.500], ["M9", 66.780, 217.500], ["M9", 66.780, 219.500], ["M9", 66.780, 255.500], ["M9", 66.780, 257.500], ["M9", 66.780, 259.500], ["M9", 66.780, 261.500], ["M9", 66.780, 263.500], ["M9", 66.780, 265.500], ["M9", 66.780, 267.500], ["M9", 66.780, 269.500], ["M9", 66.780, 305.500], ["M9", 66.780, 307.500], ["M9", 66.780, 309.500], ["M9", 66.780, 311.500], ["M9", 66.780, 313.500], ["M9", 66.780, 315.500], ["M9", 66.780, 317.500], ["M9", 66.780, 319.500], ["M9", 66.780, 355.500], ["M9", 66.780, 357.500], ["M9", 66.780, 359.500], ["M9", 66.780, 361.500], ["M9", 66.780, 363.500], ["M9", 66.780, 365.500], ["M9", 66.780, 367.500], ["M9", 66.780, 369.500], ["M9", 91.780, 30.500], ["M9", 91.780, 32.500], ["M9", 91.780, 34.500], ["M9", 91.780, 36.500], ["M9", 91.780, 38.500], ["M9", 91.780, 40.500], ["M9", 91.780, 42.500], ["M9", 91.780, 44.500], ["M9", 91.780, 80.500], ["M9", 91.780, 82.500], ["M9", 91.780, 84.500], ["M9", 91.780, 86.500], ["M9", 91.780, 88.500], ["M9", 91.780, 90.500], ["M9", 91.780, 92.500], ["M9", 91.780, 94.500], ["M9", 91.780, 130.500], ["M9", 91.780, 132.500], ["M9", 91.780, 134.500], ["M9", 91.780, 136.500], ["M9", 91.780, 138.500], ["M9", 91.780, 140.500], ["M9", 91.780, 142.500], ["M9", 91.780, 144.500], ["M9", 91.780, 180.500], ["M9", 91.780, 182.500], ["M9", 91.780, 184.500], ["M9", 91.780, 186.500], ["M9", 91.780, 188.500], ["M9", 91.780, 190.500], ["M9", 91.780, 192.500], ["M9", 91.780, 194.500], ["M9", 91.780, 230.500], ["M9", 91.780, 232.500], ["M9", 91.780, 234.500], ["M9", 91.780, 236.500], ["M9", 91.780, 238.500], ["M9", 91.780, 240.500], ["M9", 91.780, 242.500], ["M9", 91.780, 244.500], ["M9", 91.780, 280.500], ["M9", 91.780, 282.500], ["M9", 91.780, 284.500], ["M9", 91.780, 286.500], ["M9", 91.780, 288.500], ["M9", 91.780, 290.500], ["M9", 91.780, 292.500], ["M9", 91.780, 294.500], ["M9", 91.780, 330.500], ["M9", 91.780, 332.500], ["M9", 91.780, 334.500], ["M9", 91.780, 336.500], ["M9", 91.780, 338.500], ["M9", 91.780, 340.500], ["M9", 91.780, 342.500], ["M9", 91.780, 344.500], ["M9", 116.780, 5.500], ["M9", 116.780, 7.500], ["M9", 116.780, 9.500], ["M9", 116.780, 11.500], ["M9", 116.780, 13.500], ["M9", 116.780, 15.500], ["M9", 116.780, 17.500], ["M9", 116.780, 19.500], ["M9", 116.780, 55.500], ["M9", 116.780, 57.500], ["M9", 116.780, 59.500], ["M9", 116.780, 61.500], ["M9", 116.780, 63.500], ["M9", 116.780, 65.500], ["M9", 116.780, 67.500], ["M9", 116.780, 69.500], ["M9", 116.780, 105.500], ["M9", 116.780, 107.500], ["M9", 116.780, 109.500], ["M9", 116.780, 111.500], ["M9", 116.780, 113.500], ["M9", 116.780, 115.500], ["M9", 116.780, 117.500], ["M9", 116.780, 119.500], ["M9", 116.780, 155.500], ["M9", 116.780, 157.500], ["M9", 116.780, 159.500], ["M9", 116.780, 161.500], ["M9", 116.780, 163.500], ["M9", 116.780, 165.500], ["M9", 116.780, 167.500], ["M9", 116.780, 169.500], ["M9", 116.780, 205.500], ["M9", 116.780, 207.500], ["M9", 116.780, 209.500], ["M9", 116.780, 211.500], ["M9", 116.780, 213.500], ["M9", 116.780, 215.500], ["M9", 116.780, 217.500], ["M9", 116.780, 219.500], ["M9", 116.780, 255.500], ["M9", 116.780, 257.500], ["M9", 116.780, 259.500], ["M9", 116.780, 261.500], ["M9", 116.780, 263.500], ["M9", 116.780, 265.500], ["M9", 116.780, 267.500], ["M9", 116.780, 269.500], ["M9", 116.780, 305.500], ["M9", 116.780, 307.500], ["M9", 116.780, 309.500], ["M9", 116.780, 311.500], ["M9", 116.780, 313.500], ["M9", 116.780, 315.500], ["M9", 116.780, 317.500], ["M9", 116.780, 319.500], ["M9", 116.780, 355.500], ["M9", 116.780, 357.500], ["M9", 116.780, 359.500], ["M9", 116.780, 361.500], ["M9", 116.780, 363.500], ["M9", 116.780, 365.500], ["M9", 116.780, 367.500], ["M9", 116.780, 369.500], ["M9", 141.780, 30.500], ["M9", 141.780, 32.500], ["M9", 141.780, 34.500], ["M9", 141.780, 36.500], ["M9", 141.780, 38.500], ["M9", 141.780, 40.500], ["M9", 141.780, 42.500], ["M9", 141.780, 44.500], ["M9", 141.780, 80.500], ["M9", 141.780, 82.500], ["M9", 141.780, 84.500], ["M9", 141.780, 86.500], ["M9", 141.780, 88.500], ["M9", 141.780, 90.500], ["M9", 141.780, 92.500], ["M9", 141.780, 94.500], ["M9", 141.780, 130.500], ["M9", 141.780, 132.500], ["M9", 141.780, 134.500], ["M9", 141.780, 136.500], ["M9", 141.780, 138.500], ["M9", 141.780, 140.500], ["M9", 141.780, 142.500], ["M9", 141.780, 144.500], ["M9", 141.780, 180.500], ["M9", 141.780, 182.500], ["M9", 141.780, 184.500], ["M9", 141.780, 186.500], ["M9", 141.780, 188.500], ["M9", 141.780, 190.500], ["M9", 141.780, 192.500], ["M9", 141.780, 194.500], ["M9", 141.780, 230.500], ["M9", 141.780, 232.500], ["M9", 141.780, 234.500], ["M9", 141.780, 236.500], ["M9", 141.780, 238.500], ["M9", 141.780, 240.500], ["M9", 141.780, 242.500], ["M9", 141.780, 244.500], ["M9", 141.780, 280.500], ["M9", 141.780, 282.500], ["M9", 141.780, 284.500], ["M9", 141.780, 286.500], ["M9", 141.780, 288.500], ["M9", 141.780, 290.500], ["M9", 141.780, 292.500], ["M9", 141.780, 294.500], ["M9", 141.780, 330.500], ["M9", 141.780, 332.500], ["M9", 141.780, 334.500], ["M9", 141.780, 336.500], ["M9", 141.780, 338.500], ["M9", 141.780, 340.500], ["M9", 141.780, 342.500], ["M9", 141.780, 344.500], ["M9", 166.780, 5.500], ["M9", 166.780, 7.500], ["M9", 166.780, 9.500], ["M9", 166.780, 11.500], ["M9", 166.780, 13.500], ["M9", 166.780, 15.500], ["M9", 166.780, 17.500], ["M9", 166.780, 19.500], ["M9", 166.780, 55.500], ["M9", 166.780, 57.500], ["M9", 166.780, 59.500], ["M9", 166.780, 61.500], ["M9", 166.780, 63.500], ["M9", 166.780, 65.500], ["M9", 166.780, 67.500], ["M9", 166.780, 69.500], ["M9", 166.780, 105.500], ["M9", 166.780, 107.500], ["M9", 166.780, 109.500], ["M9", 166.780, 111.500], ["M9", 166.780, 113.500], ["M9", 166.780, 115.500], ["M9", 166.780, 117.500], ["M9", 166.780, 119.500], ["M9", 166.780, 155.500], ["M9", 166.780, 157.500], ["M9", 166.780, 159.500], ["M9", 166.780, 161.500], ["M9", 166.780, 163.500], ["M9", 166.780, 165.500], ["M9", 166.780, 167.500], ["M9", 166.780, 169.500], ["M9", 166.780, 205.500], ["M9", 166.780, 207.500], ["M9", 166.780, 209.500], ["M9", 166.780, 211.500], ["M9", 166.780, 213.500], ["M9", 166.780, 215.500], ["M9", 166.780, 217.500], ["M9", 166.780, 219.500], ["M9", 166.780, 255.500], ["M9", 166.780, 257.500], ["M9", 166.780, 259.500], ["M9", 166.780, 261.500], ["M9", 166.780, 263.500], ["M9", 166.780, 265.500], ["M9", 166.780, 267.500], ["M9", 166.780, 269.500], ["M9", 166.780, 305.500], ["M9", 166.780, 307.500], ["M9", 166.780, 309.500], ["M9", 166.780, 311.500], ["M9", 166.780, 313.500], ["M9", 166.780, 315.500], ["M9", 166.780, 317.500], ["M9", 166.780, 319.500], ["M9", 166.780, 355.500], ["M9", 166.780, 357.500], ["M9", 166.780, 359.500], ["M9", 166.780, 361.500], ["M9", 166.780, 363.500], ["M9", 166.780, 365.500], ["M9", 166.780, 367.500], ["M9", 166.780, 369.500], ["M9", 191.780, 30.500], ["M9", 191.780, 32.500], ["M9", 191.780, 34.500], ["M9", 191.780, 36.500], ["M9", 191.780, 38.500], ["M9", 191.780, 40.500], ["M9", 191.780, 42.500], ["M9", 191.780, 44.500], ["M9", 191.780, 80.500], ["M9", 191.780, 82.500], ["M9", 191.780, 84.500], ["M9", 191.780, 86.500], ["M9", 191.780, 88.500], ["M9", 191.780, 90.500], ["M9", 191.780, 92.500], ["M9", 191.780, 94.500], ["M9", 191.780, 130.500], ["M9", 191.780, 132.500], ["M9", 191.780, 134.500], ["M9", 191.780, 136.500], ["M9", 191.780, 138.500], ["M9", 191.780, 140.500], ["M9", 191.780, 142.500], ["M9", 191.780, 144.500], ["M9", 191.780, 180.500], ["M9", 191.780, 182.500], ["M9", 191.780, 184.500], ["M9", 191.780, 186.500], ["M9", 191.780, 188.500], ["M9", 191.780, 190.500], ["M9", 191.780, 192.500], ["M9", 191.780, 194.500], ["M9", 191.780, 230.500], ["M9", 191.780, 232.500], ["M9", 191.780, 234.500], ["M9", 191.780, 236.500], ["M9", 191.780, 238.500], ["M9", 191.780, 240.500], ["M9", 191.780, 242.500], ["M9", 191.780, 244.500], ["M9", 191.780, 280.500], ["M9", 191.780, 282.500], ["M9", 191.780, 284.500], ["M9", 191.780, 286.500], ["M9", 191.780, 288.500], ["M9", 191.780, 290.500], ["M9", 191.780, 292.500], ["M9", 191.780, 294.500], ["M9", 191.780, 330.500], ["M9", 191.780, 332.500], ["M9", 191.780, 334.500], ["M9", 191.780, 336.500], ["M9", 191.780, 338.500], ["M9", 191.780, 340.500], ["M9", 191.780, 342.500], ["M9", 191.780, 344.500], ["M9", 216.780, 5.500], ["M9", 216.780, 7.500], ["M9", 216.780, 9.500], ["M9", 216.780, 11.500], ["M9", 216.780, 13.500], ["M9", 216.780, 15.500], ["M9", 216.780, 17.500], ["M9", 216.780, 19.500], ["M9", 216.780, 55.500], ["M9", 216.780, 57.500], ["M9", 216.780, 59.500], ["M9", 216.780, 61.500], ["M9", 216.780, 63.500], ["M9", 216.780, 65.500], ["M9", 216.780, 67.500], ["M9", 216.780, 69.500], ["M9", 216.780, 105.500], ["M9", 216.780, 107.500], ["M9", 216.780, 109.500], ["M9", 216.780, 111.500], ["M9", 216.780, 113.500], ["M9", 216.780, 115.500], ["M9", 216.780, 117.500], ["M9", 216.780, 119.500], ["M9", 216.780, 155.500], ["M9", 216.780, 157.500], ["M9", 216.780, 159.500], ["M9", 216.780, 161.500], ["M9", 216.780, 163.500], ["M9", 216.780, 165.500], ["M9", 216.780, 167.500], ["M9", 216.780, 169.500], ["M9", 216.780, 205.500], ["M9", 216.780, 207.500], ["M9", 216.780, 209.500], ["M9", 216.780, 211.500], ["M9", 216.780, 213.500], ["M9", 216.780, 215.500], ["M9", 216.780, 217.500], ["M9", 216.780, 219.500], ["M9", 216.780, 255.500], ["M9", 216.780, 257.500], ["M9", 216.780, 259.500], ["M9", 216.780, 261.500], ["M9", 216.780, 263.500], ["M9", 216.780, 265.500], ["M9", 216.780, 267.500], ["M9", 216.780, 269.500], ["M9", 216.780, 305.500], ["M9", 216.780, 307.500], ["M9", 216.780, 309.500], ["M9", 216.780, 311.500], ["M9", 216.780, 313.500], ["M9", 216.780, 315.500], ["M9", 216.780, 317.500], ["M9", 216.780, 319.500], ["M9", 216.780, 355.500], ["M9", 216.780, 357.500], ["M9", 216.780, 359.500], ["M9", 216.780, 361.500], ["M9", 216.780, 363.500], ["M9", 216.780, 365.500], ["M9", 216.780, 367.500], ["M9", 216.780, 369.500], ["M9", 241.780, 30.500], ["M9", 241.780, 32.500], ["M9", 241.780, 34.500], ["M9", 241.780, 36.500], ["M9", 241.780, 38.500], ["M9", 241.780, 40.500], ["M9", 241.780, 42.500], ["M9", 241.780, 44.500], ["M9", 241.780, 80.500], ["M9", 241.780, 82.500], ["M9", 241.780, 84.500], ["M9", 241.780, 86.500], ["M9", 241.780, 88.500], ["M9", 241.780, 90.500], ["M9", 241.780, 92.500], ["M9", 241.780, 94.500], ["M9", 241.780, 130.500], ["M9", 241.780, 132.500], ["M9", 241.780, 134.500], ["M9", 241.780, 136.500], ["M9", 241.780, 138.500], ["M9", 241.780, 140.500], ["M9", 241.780, 142.500], ["M9", 241.780, 144.500], ["M9", 241.780, 180.500], ["M9", 241.780, 182.500], ["M9", 241.780, 184.500], ["M9", 241.780, 186.500], ["M9", 241.780, 188.500], ["M9", 241.780, 190.500], ["M9", 241.780, 192.500], ["M9", 241.780, 194.500], ["M9", 241.780, 230.500], ["M9", 241.780, 232.500], ["M9", 241.780, 234.500], ["M9", 241.780, 236.500], ["M9", 241.780, 238.500], ["M9", 241.780, 240.500], ["M9", 241.780, 242.500], ["M9", 241.780, 244.500], ["M9", 241.780, 280.500], ["M9", 241.780, 282.500], ["M9", 241.780, 284.500], ["M9", 241.780, 286.500], ["M9", 241.780, 288.500], ["M9", 241.780, 290.500], ["M9", 241.780, 292.500], ["M9", 241.780, 294.500], ["M9", 241.780, 330.500], ["M9", 241.780, 332.500], ["M9", 241.780, 334.500], ["M9", 241.780, 336.500], ["M9", 241.780, 338.500], ["M9", 241.780, 340.500], ["M9", 241.780, 342.500], ["M9", 241.780, 344.500], ["M9", 266.780, 5.500], ["M9", 266.780, 7.500], ["M9", 266.780, 9.500], ["M9", 266.780, 11.500], ["M9", 266.780, 13.500], ["M9", 266.780, 15.500], ["M9", 266.780, 17.500], ["M9", 266.780, 19.500], ["M9", 266.780, 55.500], ["M9", 266.780, 57.500], ["M9", 266.780, 59.500], ["M9", 266.780, 61.500], ["M9", 266.780, 63.500], ["M9", 266.780, 65.500], ["M9", 266.780, 67.500], ["M9", 266.780, 69.500], ["M9", 266.780, 105.500], ["M9", 266.780, 107.500], ["M9", 266.780, 109.500], ["M9", 266.780, 111.500], ["M9", 266.780, 113.500], ["M9", 266.780, 115.500], ["M9", 266.780, 117.500], ["M9", 266.780, 119.500], ["M9", 266.780, 155.500], ["M9", 266.780, 157.500], ["M9", 266.780, 159.500], ["M9", 266.780, 161.500], ["M9", 266.780, 163.500], ["M9", 266.780, 165.500], ["M9", 266.780, 167.500], ["M9", 266.780, 169.500], ["M9", 266.780, 205.500], ["M9", 266.780, 207.500], ["M9", 266.780, 209.500], ["M9", 266.780, 211.500], ["M9", 266.780, 213.500], ["M9", 266.780, 215.500], ["M9", 266.780, 217.500], ["M9", 266.780, 219.500], ["M9", 266.780, 255.500], ["M9", 266.780, 257.500], ["M9", 266.780, 259.500], ["M9", 266.780, 261.500], ["M9", 266.780, 263.500], ["M9", 266.780, 265.500], ["M9", 266.780, 267.500], ["M9", 266.780, 269.500], ["M9", 266.780, 305.500], ["M9", 266.780, 307.500], ["M9", 266.780, 309.500], ["M9", 266.780, 311.500], ["M9", 266.780, 313.500], ["M9", 266.780, 315.500], ["M9", 266.780, 317.500], ["M9", 266.780, 319.500], ["M9", 266.780, 355.500], ["M9", 266.780, 357.500], ["M9", 266.780, 359.500], ["M9", 266.780, 361.500], ["M9", 266.780, 363.500], ["M9", 266.780, 365.500], ["M9", 266.780, 367.500], ["M9", 266.780, 369.500], ["M9", 291.780, 30.500], ["M9", 291.780, 32.500], ["M9", 291.780, 34.500], ["M9", 291.780, 36.500], ["M9", 291.780, 38.500], ["M9", 291.780, 40.500], ["M9", 291.780, 42.500], ["M9", 291.780, 44.500], ["M9", 291.780, 80.500], ["M9", 291.780, 82.500], ["M9", 291.780, 84.500], ["M9", 291.780, 86.500], ["M9", 291.780, 88.500], ["M9", 291.780, 90.500], ["M9", 291.780, 92.500], ["M9", 291.780, 94.500], ["M9", 291.780, 130.500], ["M9", 291.780, 132.500], ["M9", 291.780, 134.500], ["M9", 291.780, 136.500], ["M9", 291.780, 138.500], ["M9", 291.780, 140.500], ["M9", 291.780, 142.500], ["M9", 291.780, 144.500], ["M9", 291.780, 180.500], ["M9", 291.780, 182.500], ["M9", 291.780, 184.500], ["M9", 291.780, 186.500], ["M9", 291.780, 188.500], ["M9", 291.780, 190.500], ["M9", 291.780, 192.500], ["M9", 291.780, 194.500], ["M9", 291.780, 230.500], ["M9", 291.780, 232.500], ["M9", 291.780, 234.500], ["M9", 291.780, 236.500], ["M9", 291.780, 238.500], ["M9", 291.780, 240.500], ["M9", 291.780, 242.500], ["M9", 291.780, 244.500], ["M9", 291.780, 280.500], ["M9", 291.780, 282.500], ["M9", 291.780, 284.500], ["M9", 291.780, 286.500], ["M9", 291.780, 288.500], ["M9", 291.780, 290.500], ["M9", 291.780, 292.500], ["M9", 291.780, 294.500], ["M9", 291.780, 330.500], ["M9", 291.780, 332.500], ["M9", 291.780, 334.500], ["M9", 291.780, 336.500], ["M9", 291.780, 338.500], ["M9", 291.780, 340.500], ["M9", 291.780, 342.500], ["M9", 291.780, 344.500], ["M9", 316.780, 5.500], ["M9", 316.780, 7.500], ["M9", 316.780, 9.500], ["M9", 316.780, 11.500], ["M9", 316.780, 13.500], ["M9", 316.780, 15.500], ["M9", 316.780, 17.500], ["M9", 316.780, 19.500], ["M9", 316.780, 55.500], ["M9", 316.780, 57.500], ["M9", 316.780, 59.500], ["M9", 316.780, 61.500], ["M9", 316.780, 63.500], ["M9", 316.780, 65.500], ["M9", 316.780, 67.500], ["M9", 316.780, 69.500], ["M9", 316.780, 105.500], ["M9", 316.780, 107.500], ["M9", 316.780, 109.500], ["M9", 316.780, 111.500], ["M9", 316.780, 113.500], ["M9", 316.780, 115.500], ["M9", 316.780, 117.500], ["M9", 316.780, 119.500], ["M9", 316.780, 155.500], ["M9", 316.780, 157.500], ["M9", 316.780, 159.500], ["M9", 316.780, 161.500], ["M9", 316.780, 163.500], ["M9", 316.780, 165.500], ["M9", 316.780, 167.500], ["M9", 316.780, 169.500], ["M9", 316.780, 205.500], ["M9", 316.780, 207.500], ["M9", 316.780, 209.500], ["M9", 316.780, 211.500], ["M9", 316.780, 213.500], ["M9", 316.780, 215.500], ["M9", 316.780, 217.500], ["M9", 316.780, 219.500], ["M9", 316.780, 255.500], ["M9", 316.780, 257.500], ["M9", 316.780, 259.500], ["M9", 316.780, 261.500], ["M9", 316.780, 263.500], ["M9", 316.780, 265.500], ["M9", 316.780, 267.500], ["M9", 316.780, 269.500], ["M9", 316.780, 305.500], ["M9", 316.780, 307.500], ["M9", 316.780, 309.500], ["M9", 316.780, 311.500], ["M9", 316.780, 313.500], ["M9", 316.780, 315.500], ["M9", 316.780, 317.500], ["M9", 316.780, 319.500], ["M9", 316.780, 355.500], ["M9", 316.780, 357.500], ["M9", 316.780, 359.500], ["M9", 316.780, 361.500], ["M9", 316.780, 363.500], ["M9", 316.780, 365.500], ["M9", 316.780, 367.500], ["M9", 316.780, 369.500]]
sources.VSS = [["M9", 10.780, 30.500], ["M9", 10.780, 32.500], ["M9", 10.780, 34.500], ["M9", 10.780, 36.500], ["M9", 10.780, 38.500], ["M9", 10.780, 40.500], ["M9", 10.780, 42.500], ["M9", 10.780, 44.500], ["M9", 10.780, 80.500], ["M9", 10.780, 82.500], ["M9", 10.780, 84.500], ["M9", 10.780, 86.500], ["M9", 10.780, 88.500], ["M9", 10.780, 90.500], ["M9", 10.780, 92.500], ["M9", 10.780, 94.500], ["M9", 10.780, 130.500], ["M9", 10.780, 132.500], ["M9", 10.780, 134.500], ["M9", 10.780, 136.500], ["M9", 10.780, 138.500], ["M9", 10.780, 140.500], ["M9", 10.780, 142.500], ["M9", 10.780, 144.500], ["M9", 10.780, 180.500], ["M9", 10.780, 182.500], ["M9", 10.780, 184.500], ["M9", 10.780, 186.500], ["M9", 10.780, 188.500], ["M9", 10.780, 190.500], ["M9", 10.780, 192.500], ["M9", 10.780, 194.500], ["M9", 10.780, 230.500], ["M9", 10.780, 232.500], ["M9", 10.780, 234.500], ["M9", 10.780, 236.500], ["M9", 10.780, 238.500], ["M9", 10.780, 240.500], ["M9", 10.780, 242.500], ["M9", 10.780, 244.500], ["M9", 10.780, 280.500], ["M9", 10.780, 282.500], ["M9", 10.780, 284.500], ["M9", 10.780, 286.500], ["M9", 10.780, 288.500], ["M9", 10.780, 290.500], ["M9", 10.780, 292.500], ["M9", 10.780, 294.500], ["M9", 10.780, 330.500], ["M9", 10.780, 332.500], ["M9", 10.780, 334.500], ["M9", 10.780, 336.500], ["M9", 10.780, 338.500], ["M9", 10.780, 340.500], ["M9", 10.780, 342.500], ["M9", 10.780, 344.500], ["M9", 35.780, 5.500], ["M9", 35.780, 7.500], ["M9", 35.780, 9.500], ["M9", 35.780, 11.500], ["M9", 35.780, 13.500], ["M9", 35.780, 15.500], ["M9", 35.780, 17.500], ["M9", 35.780, 19.500], ["M9", 35.780, 55.500], ["M9", 35.780, 57.500], ["M9", 35.780, 59.500], ["M9", 35.780, 61.500], ["M9", 35.780, 63.500], ["M9", 35.780, 65.500], ["M9", 35.780, 67.500], ["M9", 35.780, 69.500], ["M9", 35.780, 105.500], ["M9", 35.780, 107.500], ["M9", 35.780, 109.500], ["M9", 35.780, 111.500], ["M9", 35.780, 113.500], ["M9", 35.780, 115.500], ["M9", 35.780, 117.500], ["M9", 35.780, 119.500], ["M9", 35.780, 155.500], ["M9", 35.780, 157.500], ["M9", 35.780, 159.500], ["M9", 35.780, 161.500], ["M9", 35.780, 163.500], ["M9", 35.780, 165.500], ["M9", 35.780, 167.500], ["M9", 35.780, 169.500], ["M9", 35.780, 205.500], ["M9", 35.780, 207.500], ["M9", 35.780, 209.500], ["M9", 35.780, 211.500], ["M9", 35.780, 213.500], ["M9", 35.780, 215.500], ["M9", 35.780, 217.500], ["M9", 35.780, 219.500], ["M9", 35.780, 255.500], ["M9", 35.780, 257.500], ["M9", 35.780, 259.500], ["M9", 35.780, 261.500], ["M9", 35.780, 263.500], ["M9", 35.780, 265.500], ["M9", 35.780, 267.500], ["M9", 35.780, 269.500], ["M9", 35.780, 305.500], ["M9", 35.780, 307.500], ["M9", 35.780, 309.500], ["M9", 35.780, 311.500], ["M9", 35.780, 313.500], ["M9", 35.780, 315.500], ["M9", 35.780, 317.500], ["M9", 35.780, 319.500], ["M9", 35.780, 355.500], ["M9", 35.780, 357.500], ["M9", 35.780, 359.500], ["M9", 35.780, 361.500], ["M9", 35.780, 363.500], ["M9", 35.780, 365.500], ["M9", 35.780, 367.500], ["M9", 35.780, 369.500], ["M9", 60.780, 30.500], ["M9", 60.780, 32.500], ["M9", 60.780, 34.500], ["M9", 60.780, 36.500], ["M9", 60.780, 38.500], ["M9", 60.780, 40.500], ["M9", 60.780, 42.500], ["M9", 60.780, 44.500], ["M9", 60.780, 80.500], ["M9", 60.780, 82.500], ["M9", 60.780, 84.500], ["M9", 60.780, 86.500], ["M9", 60.780, 88.500], ["M9", 60.780, 90.500], ["M9", 60.780, 92.500], ["M9", 60.780, 94.500], ["M9", 60.780, 130.500], ["M9", 60.780, 132.500], ["M9", 60.780, 134.500], ["M9", 60.780, 136.500], ["M9", 60.780, 138.500], ["M9", 60.780, 140.500], ["M9", 60.780, 142.500], ["M9", 60.780, 144.500], ["M9", 60.780, 180.500], ["M9", 60.780, 182.500], ["M9", 60.780, 184.500], ["M9", 60.780, 186.500], ["M9", 60.780, 188.500], ["M9", 60.780, 190.500], ["M9", 60.780, 192.500], ["M9", 60.780, 194.500], ["M9", 60.780, 230.500], ["M9", 60.780, 232.500], ["M9", 60.780, 234.500], ["M9", 60.780, 236.500], ["M9", 60.780, 238.500], ["M9", 60.780, 240.500], ["M9", 60.780, 242.500], ["M9", 60.780, 244.500], ["M9", 60.780, 280.500], ["M9", 60.780, 282.500], ["M9", 60.780, 284.500], ["M9", 60.780, 286.500], ["M9", 60.780, 288.500], ["M9", 60.780, 290.500], ["M9", 60.780, 292.500], ["M9", 60.780, 294.500], ["M9", 60.780, 330.500], ["M9", 60.780, 332.500], ["M9", 60.780, 334.500], ["M9", 60.780, 336.500], ["M9", 60.780, 338.500], ["M9", 60.780, 340.500], ["M9", 60.780, 342.500], ["M9", 60.780, 344.500], ["M9", 85.780, 5.500], ["M9", 85.780, 7.500], ["M9", 85.780, 9.500], ["M9", 85.780, 11.500], ["M9", 85.780, 13.500], ["M9", 85.780, 15.500], ["M9", 85.780, 17.500], ["M9", 85.780, 19.500], ["M9", 85.780, 55.500], ["M9", 85.780, 57.500], ["M9", 85.780, 59.500], ["M9", 85.780, 61.500], ["M9", 85.780, 63.500], ["M9", 85.780, 65.500], ["M9", 85.780, 67.500], ["M9", 85.780, 69.500], ["M9", 85.780, 105.500], ["M9", 85.780, 107.500], ["M9", 85.780, 109.500], ["M9", 85.780, 111.500], ["M9", 85.780, 113.500], ["M9", 85.780, 115.500], ["M9", 85.780, 117.500], ["M9", 85.780, 119.500], ["M9", 85.780, 155.500], ["M9", 85.780, 157.500], ["M9", 85.780, 159.500], ["M9", 85.780, 161.500], ["M9", 85.780, 163.500], ["M9", 85.780, 165.500], ["M9", 85.780, 167.500], ["M9", 85.780, 169.500], ["M9", 85.780, 205.500], ["M9", 85.780, 207.500], ["M9", 85.780, 209.500], ["M9", 85.780, 211.500], ["M9", 85.780, 213.500], ["M9", 85.780, 215.500], ["M9", 85.780, 217.500], ["M9", 85.780, 219.500], ["M9", 85.780, 255.500], ["M9", 85.780, 257.500], ["M9", 85.780, 259.500], ["M9", 85.780, 261.500], ["M9", 85.780, 263.500], ["M9", 85.780, 265.500], ["M9", 85.780, 267.500], ["M9", 85.780, 269.500], ["M9", 85.780, 305.500], ["M9", 85.780, 307.500], ["M9", 85.780, 309.500], ["M9", 85.780, 311.500], ["M9", 85.780, 313.500], ["M9", 85.780, 315.500], ["M9", 85.780, 317.500], ["M9", 85.780, 319.500], ["M9", 85.780, 355.500], ["M9", 85.780, 357.500], ["M9", 85.780, 359.500], ["M9", 85.780, 361.500], ["M9", 85.780, 363.500], ["M9", 85.780, 365.500], ["M9", 85.780, 367.500], ["M9", 85.780, 369.500], ["M9", 110.780, 30.500], ["M9", 110.780, 32.500], ["M9", 110.780, 34.500], ["M9", 110.780, 36.500], ["M9", 110.780, 38.500], ["M9", 110.780, 40.500], ["M9", 110.780, 42.500], ["M9", 110.780, 44.500], ["M9", 110.780, 80.500], ["M9", 110.780, 82.500], ["M9", 110.780, 84.500], ["M9", 110.780, 86.500], ["M9", 110.780, 88.500], ["M9", 110.780, 90.500], ["M9", 110.780, 92.500], ["M9", 110.780, 94.500], ["M9", 110.780, 130.500], ["M9", 110.780, 132.500], ["M9", 110.780, 134.500], ["M9", 110.780, 136.500], ["M9", 110.780, 138.500], ["M9", 110.780, 140.500], ["M9", 110.780, 142.500], ["M9", 110.780, 144.500], ["M9", 110.780, 180.500], ["M9", 110.780, 182.500], ["M9", 110.780, 184.500], ["M9", 110.780, 186.500], ["M9", 110.780, 188.500], ["M9", 110.780, 190.500], ["M9", 110.780, 192.500], ["M9", 110.780, 194.500], ["M9", 110.780, 230.500], ["M9", 110.780, 232.500], ["M9", 110.780, 234.500], ["M9", 110.780, 236.500], ["M9", 110.780, 238.500], ["M9", 110.780, 240.500], ["M9", 110.780, 242.500], ["M9", 110.780, 244.500], ["M9", 110.780, 280.500], ["M9", 110.780, 282.500], ["M9", 110.780, 284.500], ["M9", 110.780, 286.500], ["M9", 110.780, 288.500], ["M9", 110.780, 290.500], ["M9", 110.780, 292.500], ["M9", 110.780, 294.500], ["M9", 110.780, 330.500], ["M9", 110.780, 332.500], ["M9", 110.780, 334.500], ["M9", 110.780, 336.500], ["M9", 110.780, 338.500], ["M9", 110.780, 340.500], ["M9", 110.780, 342.500], ["M9", 110.780, 344.500], ["M9", 135.780, 5.500], ["M9", 135.780, 7.500], ["M9", 135.780, 9.500], ["M9", 135.780, 11.500], ["M9", 135.780, 13.500], ["M9", 135.780, 15.500], ["M9", 135.780, 17.500], ["M9", 135.780, 19.500], ["M9", 135.780, 55.500], ["M9", 135.780, 57.500], ["M9", 135.780, 59.500], ["M9", 135.780, 61.500], ["M9", 135.780, 63.500], ["M9", 135.780, 65.500], ["M9", 135.780, 67.500], ["M9", 135.780, 69.500], ["M9", 135.780, 105.500], ["M9", 135.780, 107.500], ["M9", 135.780, 109.500], ["M9", 135.780, 111.500], ["M9", 135.780, 113.500], ["M9", 135.780, 115.500], ["M9", 135.780, 117.500], ["M9", 135.780, 119.500], ["M9", 135.780, 155.500], ["M9", 135.780, 157.500], ["M9", 135.780, 159.500], ["M9", 135.780, 161.500], ["M9", 135.780, 163.500], ["M9", 135.780, 165.500], ["M9", 135.780, 167.500], ["M9", 135.780, 169.500], ["M9", 135.780, 205.500], ["M9", 135.780, 207.500], ["M9", 135.780, 209.500], ["M9", 135.780, 211.500], ["M9", 135.780, 213.500], ["M9", 135.780, 215.500], ["M9", 135.780, 217.500], ["M9", 135.780, 219.500], ["M9", 135.780, 255.500], ["M9", 135.780, 257.500], ["M9", 135.780, 259.500], ["M9", 135.780, 261.500], ["M9", 135.780, 263.500], ["M9", 135.780, 265.500], ["M9", 135.780, 267.500], ["M9", 135.780, 269.500], ["M9", 135.780, 305.500], ["M9", 135.780, 307.500], ["M9", 135.780, 309.500], ["M9", 135.780, 311.500], ["M9", 135.780, 313.500], ["M9", 135.780, 315.500], ["M9", 135.780, 317.500], ["M9", 135.780, 319.500], ["M9", 135.780, 355.500], ["M9", 135.780, 357.500], ["M9", 135.780, 359.500], ["M9", 135.780, 361.500], ["M9", 135.780, 363.500], ["M9", 135.780, 365.500], ["M9", 135.780, 367.500], ["M9", 135.780, 369.500], ["M9", 160.780, 30.500], ["M9", 160.780, 32.500], ["M9", 160.780, 34.500], ["M9", 160.780, 36.500], ["M9", 160.780, 38.500], ["M9", 160.780, 40.500], ["M9", 160.780, 42.500], ["M9", 160.780, 44.500], ["M9", 160.780, 80.500], ["M9", 160.780, 82.500], ["M9", 160.780, 84.500], ["M9", 160.780, 86.500], ["M9", 160.780, 88.500], ["M9", 160.780, 90.500], ["M9", 160.780, 92.500], ["M9", 160.780, 94.500], ["M9", 160.780, 130.500], ["M9", 160.780, 132.500], ["M9", 160.780, 134.500], ["M9", 160.780, 136.500], ["M9", 160.780, 138.500], ["M9", 160.780, 140.500], ["M9", 160.780, 142.500], ["M9", 160.780, 144.500], ["M9", 160.780, 180.500], ["M9", 160.780, 182.500], ["M9", 160.780, 184.500], ["M9", 160.780, 186.500], ["M9", 160.780, 188.500], ["M9", 160.780, 190.500], ["M9", 160.780, 192.500], ["M9", 160.780, 194.500], ["M9", 160.780, 230.500], ["M9", 160.780, 232.500], ["M9", 160.780, 234.500], ["M9", 160.780, 236.500], ["M9", 160.780, 238.500], ["M9", 160.780, 240.500], ["M9", 160.780, 242.500], ["M9", 160.780, 244.500], ["M9", 160.780, 280.500], ["M9", 160.780, 282.500], ["M9", 160.780, 284.500], ["M9", 160.780, 286.500], ["M9", 160.780, 288.500], ["M9", 160.780, 290.500], ["M9", 160.780, 292.500], ["M9", 160.780, 294.500], ["M9", 160.780, 330.500], ["M9", 160.780, 332.500], ["M9", 160.780, 334.500], ["M9", 160.780, 336.500], ["M9", 160.780, 338.500], ["M9", 160.780, 340.500], ["M9", 160.780, 342.500], ["M9", 160.780, 344.500], ["M9", 185.780, 5.500], ["M9", 185.780, 7.500], ["M9", 185.780, 9.500], ["M9", 185.780, 11.500], ["M9", 185.780, 13.500], ["M9", 185.780, 15.500], ["M9", 185.780, 17.500], ["M9", 185.780, 19.500], ["M9", 185.780, 55.500], ["M9", 185.780, 57.500], ["M9", 185.780, 59.500], ["M9", 185.780, 61.500], ["M9", 185.780, 63.500], ["M9", 185.780, 65.500], ["M9", 185.780, 67.500], ["M9", 185.780, 69.500], ["M9", 185.780, 105.500], ["M9", 185.780, 107.500], ["M9", 185.780, 109.500], ["M9", 185.780, 111.500], ["M9", 185.780, 113.500], ["M9", 185.780, 115.500], ["M9", 185.780, 117.500], ["M9", 185.780, 119.500], ["M9", 185.780, 155.500], ["M9", 185.780, 157.500], ["M9", 185.780, 159.500], ["M9", 185.780, 161.500], ["M9", 185.780, 163.500], ["M9", 185.780, 165.500], ["M9", 185.780, 167.500], ["M9", 185.780, 169.500], ["M9", 185.780, 205.500], ["M9", 185.780, 207.500], ["M9", 185.780, 209.500], ["M9", 185.780, 211.500], ["M9", 185.780, 213.500], ["M9", 185.780, 215.500], ["M9", 185.780, 217.500], ["M9", 185.780, 219.500], ["M9", 185.780, 255.500], ["M9", 185.780, 257.500], ["M9", 185.780, 259.500], ["M9", 185.780, 261.500], ["M9", 185.780, 263.500], ["M9", 185.780, 265.500], ["M9", 185.780, 267.500], ["M9", 185.780, 269.500], ["M9", 185.780, 305.500], ["M9", 185.780, 307.500], ["M9", 185.780, 309.500], ["M9", 185.780, 311.500], ["M9", 185.780, 313.500], ["M9", 185.780, 315.500], ["M9", 185.780, 317.500], ["M9", 185.780, 319.500], ["M9", 185.780, 355.500], ["M9", 185.780, 357.500], ["M9", 185.780, 359.500], ["M9", 185.780, 361.500], ["M9", 185.780, 363.500], ["M9", 185.780, 365.500], ["M9", 185.780, 367.500], ["M9", 185.780, 369.500], ["M9", 210.780, 30.500], ["M9", 210.780, 32.500], ["M9", 210.780, 34.500], ["M9", 210.780, 36.500], ["M9", 210.780, 38.500], ["M9", 210.780, 40.500], ["M9", 210.780, 42.500], ["M9", 210.780, 44.500], ["M9", 210.780, 80.500], ["M9", 210.780, 82.500], ["M9", 210.780, 84.500], ["M9", 210.780, 86.500], ["M9", 210.780, 88.500], ["M9", 210.780, 90.500], ["M9", 210.780, 92.500], ["M9", 210.780, 94.500], ["M9", 210.780, 130.500], ["M9", 210.780, 132.500], ["M9", 210.780, 134.500], ["M9", 210.780, 136.500], ["M9", 210.780, 138.500], ["M9", 210.780, 140.500], ["M9", 210.780, 142.500], ["M9", 210.780, 144.500], ["M9", 210.780, 180.500], ["M9", 210.780, 182.500], ["M9", 210.780, 184.500], ["M9", 210.780, 186.500], ["M9", 210.780, 188.500], ["M9", 210.780, 190.500], ["M9", 210.780, 192.500], ["M9", 210.780, 194.500], ["M9", 210.780, 230.500], ["M9", 210.780, 232.500], ["M9", 210.780, 234.500], ["M9", 210.780, 236.500], ["M9", 210.780, 238.500], ["M9", 210.780, 240.500], ["M9", 210.780, 242.500], ["M9", 210.780, 244.500], ["M9", 210.780, 280.500], ["M9", 210.780, 282.500], ["M9", 210.780, 284.500], ["M9", 210.780, 286.500], ["M9", 210.780, 288.500], ["M9", 210.780, 290.500], ["M9", 210.780, 292.500], ["M9", 210.780, 294.500], ["M9", 210.780, 330.500], ["M9", 210.780, 332.500], ["M9", 210.780, 334.500], ["M9", 210.780, 336.500], ["M9", 210.780, 338.500], ["M9", 210.780, 340.500], ["M9", 210.780, 342.500], ["M9", 210.780, 344.500], ["M9", 235.780, 5.500], ["M9", 235.780, 7.500], ["M9", 235.780, 9.500], ["M9", 235.780, 11.500], ["M9", 235.780, 13.500], ["M9", 235.780, 15.500], ["M9", 235.780, 17.500], ["M9", 235.780, 19.500], ["M9", 235.780, 55.500], ["M9", 235.780, 57.500], ["M9", 235.780, 59.500], ["M9", 235.780, 61.500], ["M9", 235.780, 63.500], ["M9", 235.780, 65.500], ["M9", 235.780, 67.500], ["M9", 235.780, 69.500], ["M9", 235.780, 105.500], ["M9", 235.780, 107.500], ["M9", 235.780, 109.500], ["M9", 235.780, 111.500], ["M9", 235.780, 113.500], ["M9", 235.780, 115.500], ["M9", 235.780, 117.500], ["M9", 235.780, 119.500], ["M9", 235.780, 155.500], ["M9", 235.780, 157.500], ["M9", 235.780, 159.500], ["M9", 235.780, 161.500], ["M9", 235.780, 163.500], ["M9", 235.780, 165.500], ["M9", 235.780, 167.500], ["M9", 235.780, 169.500], ["M9", 235.780, 205.500], ["M9", 235.780, 207.500], ["M9", 235.780, 209.500], ["M9", 235.780, 211.500], ["M9", 235.780, 213.500], ["M9", 235.780, 215.500], ["M9", 235.780, 217.500], ["M9", 235.780, 219.500], ["M9", 235.780, 255.500], ["M9", 235.780, 257.500], ["M9", 235.780, 259.500], ["M9", 235.780, 261.500], ["M9", 235.780, 263.500], ["M9", 235.780, 265.500], ["M9", 235.780, 267.500], ["M9", 235.780, 269.500], ["M9", 235.780, 305.500], ["M9", 235.780, 307.500], ["M9", 235.780, 309.500], ["M9", 235.780, 311.500], ["M9", 235.780, 313.500], ["M9", 235.780, 315.500], ["M9", 235.780, 317.500], ["M9", 235.780, 319.500], ["M9", 235.780, 355.500], ["M9", 235.780, 357.500], ["M9", 235.780, 359.500], ["M9", 235.780, 361.500], ["M9", 235.780, 363.500], ["M9", 235.780, 365.500], ["M9", 235.780, 367.500], ["M9", 235.780, 369.500], ["M9", 260.780, 30.500], ["M9", 260.780, 32.500], ["M9", 260.780, 34.500], ["M9", 260.780, 36.500], ["M9", 260.780, 38.500], ["M9", 260.780, 40.500], ["M9", 260.780, 42.500], ["M9", 260.780, 44.500], ["M9", 260.780, 80.500], ["M9", 260.780, 82.500], ["M9", 260.780, 84.500], ["M9", 260.780, 86.500], ["M9", 260.780, 88.500], ["M9", 260.780, 90.500], ["M9", 260.780, 92.500], ["M9", 260.780, 94.500], ["M9", 260.780, 130.500], ["M9", 260.780, 132.500], ["M9", 260.780, 134.500], ["M9", 260.780, 136.500], ["M9", 260.780, 138.500], ["M9", 260.780, 140.500], ["M9", 260.780, 142.500], ["M9", 260.780, 144.500], ["M9", 260.780, 180.500], ["M9", 260.780, 182.500], ["M9", 260.780, 184.500], ["M9", 260.780, 186.500], ["M9", 260.780, 188.500], ["M9", 260.780, 190.500], ["M9", 260.780, 192.500], ["M9", 260.780, 194.500], ["M9", 260.780, 230.500], ["M9", 260.780, 232.500], ["M9", 260.780, 234.500], ["M9", 260.780, 236.500], ["M9", 260.780, 238.500], ["M9", 260.780, 240.500], ["M9", 260.780, 242.500], ["M9", 260.780, 244.500], ["M9", 260.780, 280.500], ["M9", 260.780, 282.500], ["M9", 260.780, 284.500], ["M9", 260.780, 286.500], ["M9", 260.780, 288.500], ["M9", 260.780, 290.500], ["M9", 260.780, 292.500], ["M9", 260.780, 294.500], ["M9", 260.780, 330.500], ["M9", 260.780, 332.500], ["M9", 260.780, 334.500], ["M9", 260.780, 336.500], ["M9", 260.780, 338.500], ["M9", 260.780, 340.500], ["M9", 260.780, 342.500], ["M9", 260.780, 344.500], ["M9", 285.780, 5.500], ["M9", 285.780, 7.500], ["M9", 285.780, 9.500], ["M9", 285.780, 11.500], ["M9", 285.780, 13.500], ["M9", 285.780, 15.500], ["M9", 285.780, 17.500], ["M9", 285.780, 19.500], ["M9", 285.780, 55.500], ["M9", 285.780, 57.500], ["M9", 285.780, 59.500], ["M9", 285.780, 61.500], ["M9", 285.780, 63.500], ["M9", 285.780, 65.500], ["M9", 285.780, 67.500], ["M9", 285.780, 69.500], ["M9", 285.780, 105.500], ["M9", 285.780, 107.500], ["M9", 285.780, 109.500], ["M9", 285.780, 111.500], ["M9", 285.780, 113.500], ["M9", 285.780, 115.500], ["M9", 285.780, 117.500], ["M9", 285.780, 119.500], ["M9", 285.780, 155.500], ["M9", 285.780, 157.500], ["M9", 285.780, 159.500], ["M9", 285.780, 161.500], ["M9", 285.780, 163.500], ["M9", 285.780, 165.500], ["M9", 285.780, 167.500], ["M9", 285.780, 169.500], ["M9", 285.780, 205.500], ["M9", 285.780, 207.500], ["M9", 285.780, 209.500], ["M9", 285.780, 211.500], ["M9", 285.780, 213.500], ["M9", 285.780, 215.500], ["M9", 285.780, 217.500], ["M9", 285.780, 219.500], ["M9", 285.780, 255.500], ["M9", 285.780, 257.500], ["M9", 285.780, 259.500], ["M9", 285.780, 261.500], ["M9", 285.780, 263.500], ["M9", 285.780, 265.500], ["M9", 285.780, 267.500], ["M9", 285.780, 269.500], ["M9", 285.780, 305.500], ["M9", 285.780, 307.500], ["M9", 285.780, 309.500], ["M9", 285.780, 311.500], ["M9", 285.780, 313.500], ["M9", 285.780, 315.500], ["M9", 285.780, 317.500], ["M9", 285.780, 319.500], ["M9", 285.780, 355.500], ["M9", 285.780, 357.500], ["M9", 285.780, 359.500], ["M9", 285.780, 361.500], ["M9", 285.780, 363.500], ["M9", 285.780, 365.500], ["M9", 285.780, 367.500], ["M9", 285.780, 369.500], ["M9", 310.780, 30.500], ["M9", 310.780, 32.500], ["M9", 310.780, 34.500], ["M9", 310.780, 36.500], ["M9", 310.780, 38.500], ["M9", 310.780, 40.500], ["M9", 310.780, 42.500], ["M9", 310.780, 44.500], ["M9", 310.780, 80.500], ["M9", 310.780, 82.500], ["M9", 310.780, 84.500], ["M9", 310.780, 86.500], ["M9", 310.780, 88.500], ["M9", 310.780, 90.500], ["M9", 310.780, 92.500], ["M9", 310.780, 94.500], ["M9", 310.780, 130.500], ["M9", 310.780, 132.500], ["M9", 310.780, 134.500], ["M9", 310.780, 136.500], ["M9", 310.780, 138.500], ["M9", 310.780, 140.500], ["M9", 310.780, 142.500], ["M9", 310.780, 144.500], ["M9", 310.780, 180.500], ["M9", 310.780, 182.500], ["M9", 310.780, 184.500], ["M9", 310.780, 186.500], ["M9", 310.780, 188.500], ["M9", 310.780, 190.500], ["M9", 310.780, 192.500], ["M9", 310.780, 194.500], ["M9", 310.780, 230.500], ["M9", 310.780, 232.500], ["M9", 310.780, 234.500], ["M9", 310.780, 236.500], ["M9", 310.780, 238.500], ["M9", 310.780, 240.500], ["M9", 310.780, 242.500], ["M9", 310.780, 244.500], ["M9", 310.780, 280.500], ["M9", 310.780, 282.500], ["M9", 310.780, 284.500], ["M9", 310.780, 286.500], ["M9", 310.780, 288.500], ["M9", 310.780, 290.500], ["M9", 310.780, 292.500], ["M9", 310.780, 294.500], ["M9", 310.780, 330.500], ["M9", 310.780, 332.500], ["M9", 310.780, 334.500], ["M9", 310.780, 336.500], ["M9", 310.780, 338.500], ["M9", 310.780, 340.500], ["M9", 310.780, 342.500], ["M9", 310.780, 344.500]]
