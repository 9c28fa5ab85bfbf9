# Bump sites of the top, written by the top's power grid script
[power]
sources.VDD = [["M9", 34.080, 8.500], ["M9", 34.080, 12.500], ["M9", 34.080, 16.500], ["M9", 38.080, 8.500], ["M9", 38.080, 12.500], ["M9", 38.080, 16.500], ["M9", 42.080, 8.500], ["M9", 42.080, 12.500], ["M9", 42.080, 16.500], ["M9", 34.080, 58.500], ["M9", 34.080, 62.500], ["M9", 34.080, 66.500], ["M9", 38.080, 58.500], ["M9", 38.080, 62.500], ["M9", 38.080, 66.500], ["M9", 42.080, 58.500], ["M9", 42.080, 62.500], ["M9", 42.080, 66.500], ["M9", 34.080, 108.500], ["M9", 34.080, 112.500], ["M9", 34.080, 116.500], ["M9", 38.080, 108.500], ["M9", 38.080, 112.500], ["M9", 38.080, 116.500], ["M9", 42.080, 108.500], ["M9", 42.080, 112.500], ["M9", 42.080, 116.500], ["M9", 34.080, 158.500], ["M9", 34.080, 162.500], ["M9", 34.080, 166.500], ["M9", 38.080, 158.500], ["M9", 38.080, 162.500], ["M9", 38.080, 166.500], ["M9", 42.080, 158.500], ["M9", 42.080, 162.500], ["M9", 42.080, 166.500], ["M9", 34.080, 208.500], ["M9", 34.080, 212.500], ["M9", 34.080, 216.500], ["M9", 38.080, 208.500], ["M9", 38.080, 212.500], ["M9", 38.080, 216.500], ["M9", 42.080, 208.500], ["M9", 42.080, 212.500], ["M9", 42.080, 216.500], ["M9", 34.080, 258.500], ["M9", 34.080, 262.500], ["M9", 34.080, 266.500], ["M9", 38.080, 258.500], ["M9", 38.080, 262.500], ["M9", 38.080, 266.500], ["M9", 42.080, 258.500], ["M9", 42.080, 262.500], ["M9", 42.080, 266.500], ["M9", 34.080, 308.500], ["M9", 34.080, 312.500], ["M9", 34.080, 316.500], ["M9", 38.080, 308.500], ["M9", 38.080, 312.500], ["M9", 38.080, 316.500], ["M9", 42.080, 308.500], ["M9", 42.080, 312.500], ["M9", 42.080, 316.500], ["M9", 84.080, 8.500], ["M9", 84.080, 12.500], ["M9", 84.080, 16.500], ["M9", 88.080, 8.500], ["M9", 88.080, 12.500], ["M9", 88.080, 16.500], ["M9", 92.080, 8.500], ["M9", 92.080, 12.500], ["M9", 92.080, 16.500], ["M9", 84.080, 58.500], ["M9", 84.080, 62.500], ["M9", 84.080, 66.500], ["M9", 88.080, 58.500], ["M9", 88.080, 62.500], ["M9", 88.080, 66.500], ["M9", 92.080, 58.500], ["M9", 92.080, 62.500], ["M9", 92.080, 66.500], ["M9", 84.080, 108.500], ["M9", 84.080, 112.500], ["M9", 84.080, 116.500], ["M9", 88.080, 108.500], ["M9", 88.080, 112.500], ["M9", 88.080, 116.500], ["M9", 92.080, 108.500], ["M9", 92.080, 112.500], ["M9", 92.080, 116.500], ["M9", 84.080, 158.500], ["M9", 84.080, 162.500], ["M9", 84.080, 166.500], ["M9", 88.080, 158.500], ["M9", 88.080, 162.500], ["M9", 88.080, 166.500], ["M9", 92.080, 158.500], ["M9", 92.080, 162.500], ["M9", 92.080, 166.500], ["M9", 84.080, 208.500], ["M9", 84.080, 212.500], ["M9", 84.080, 216.500], ["M9", 88.080, 208.500], ["M9", 88.080, 212.500], ["M9", 88.080, 216.500], ["M9", 92.080, 208.500], ["M9", 92.080, 212.500], ["M9", 92.080, 216.500], ["M9", 84.080, 258.500], ["M9", 84.080, 262.500], ["M9", 84.080, 266.500], ["M9", 88.080, 258.500], ["M9", 88.080, 262.500], ["M9", 88.080, 266.500], ["M9", 92.080, 258.500], ["M9", 92.080, 262.500], ["M9", 92.080, 266.500], ["M9", 84.080, 308.500], ["M9", 84.080, 312.500], ["M9", 84.080, 316.500], ["M9", 88.080, 308.500], ["M9", 88.080, 312.500], ["M9", 88.080, 316.500], ["M9", 92.080, 308.500], ["M9", 92.080, 312.500], ["M9", 92.080, 316.500], ["M9", 134.080, 8.500], ["M9", 134.080, 12.500], ["M9", 134.080, 16.500], ["M9", 138.080, 8.500], ["M9", 138.080, 12.500], ["M9", 138.080, 16.500], ["M9", 142.080, 8.500], ["M9", 142.080, 12.500], ["M9", 142.080, 16.500], ["M9", 134.080, 58.500], ["M9", 134.080, 62.500], ["M9", 134.080, 66.500], ["M9", 138.080, 58.500], ["M9", 138.080, 62.500], ["M9", 138.080, 66.500], ["M9", 142.080, 58.500], ["M9", 142.080, 62.500], ["M9", 142.080, 66.500], ["M9", 134.080, 108.500], ["M9", 134.080, 112.500], ["M9", 134.080, 116.500], ["M9", 138.080, 108.500], ["M9", 138.080, 112.500], ["M9", 138.080, 116.500], ["M9", 142.080, 108.500], ["M9", 142.080, 112.500], ["M9", 142.080, 116.500], ["M9", 134.080, 158.500], ["M9", 134.080, 162.500], ["M9", 134.080, 166.500], ["M9", 138.080, 158.500], ["M9", 138.080, 162.500], ["M9", 138.080, 166.500], ["M9", 142.080, 158.500], ["M9", 142.080, 162.500], ["M9", 142.080, 166.500], ["M9", 134.080, 208.500], ["M9", 134.080, 212.500], ["M9", 134.080, 216.500], ["M9", 138.080, 208.500], ["M9", 138.080, 212.500], ["M9", 138.080, 216.500], ["M9", 142.080, 208.500], ["M9", 142.080, 212.500], ["M9", 142.080, 216.500], ["M9", 134.080, 258.500], ["M9", 134.080, 262.500], ["M9", 134.080, 266.500], ["M9", 138.080, 258.500], ["M9", 138.080, 262.500], ["M9", 138.080, 266.500], ["M9", 142.080, 258.500], ["M9", 142.080, 262.500], ["M9", 142.080, 266.500], ["M9", 134.080, 308.500], ["M9", 134.080, 312.500], ["M9", 134.080, 316.500], ["M9", 138.080, 308.500], ["M9", 138.080, 312.500], ["M9", 138.080, 316.500], ["M9", 142.080, 308.500], ["M9", 142.080, 312.500], ["M9", 142.080, 316.500], ["M9", 184.080, 8.500], ["M9", 184.080, 12.500], ["M9", 184.080, 16.500], ["M9", 188.080, 8.500], ["M9", 188.080, 12.500], ["M9", 188.080, 16.500], ["M9", 192.080, 8.500], ["M9", 192.080, 12.500], ["M9", 192.080, 16.500], ["M9", 184.080, 58.500], ["M9", 184.080, 62.500], ["M9", 184.080, 66.500], ["M9", 188.080, 58.500], ["M9", 188.080, 62.500], ["M9", 188.080, 66.500], ["M9", 192.080, 58.500], ["M9", 192.080, 62.500], ["M9", 192.080, 66.500], ["M9", 184.080, 108.500], ["M9", 184.080, 112.500], ["M9", 184.080, 116.500], ["M9", 188.080, 108.500], ["M9", 188.080, 112.500], ["M9", 188.080, 116.500], ["M9", 192.080, 108.500], ["M9", 192.080, 112.500], ["M9", 192.080, 116.500], ["M9", 184.080, 158.500], ["M9", 184.080, 162.500], ["M9", 184.080, 166.500], ["M9", 188.080, 158.500], ["M9", 188.080, 162.500], ["M9", 188.080, 166.500], ["M9", 192.080, 158.500], ["M9", 192.080, 162.500], ["M9", 192.080, 166.500], ["M9", 184.080, 208.500], ["M9", 184.080, 212.500], ["M9", 184.080, 216.500], ["M9", 188.080, 208.500], ["M9", 188.080, 212.500], ["M9", 188.080, 216.500], ["M9", 192.080, 208.500], ["M9", 192.080, 212.500], ["M9", 192.080, 216.500], ["M9", 184.080, 258.500], ["M9", 184.080, 262.500], ["M9", 184.080, 266.500], ["M9", 188.080, 258.500], ["M9", 188.080, 262.500], ["M9", 188.080, 266.500], ["M9", 192.080, 258.500], ["M9", 192.080, 262.500], ["M9", 192.080, 266.500], ["M9", 184.080, 308.500], ["M9", 184.080, 312.500], ["M9", 184.080, 316.500], ["M9", 188.080, 308.500], ["M9", 188.080, 312.500], ["M9", 188.080, 316.500], ["M9", 192.080, 308.500], ["M9", 192.080, 312.500], ["M9", 192.080, 316.500], ["M9", 234.080, 8.500], ["M9", 234.080, 12.500], ["M9", 234.080, 16.500], ["M9", 238.080, 8.500], ["M9", 238.080, 12.500], ["M9", 238.080, 16.500], ["M9", 242.080, 8.500], ["M9", 242.080, 12.500], ["M9", 242.080, 16.500], ["M9", 234.080, 58.500], ["M9", 234.080, 62.500], ["M9", 234.080, 66.500], ["M9", 238.080, 58.500], ["M9", 238.080, 62.500], ["M9", 238.080, 66.500], ["M9", 242.080, 58.500], ["M9", 242.080, 62.500], ["M9", 242.080, 66.500], ["M9", 234.080, 108.500], ["M9", 234.080, 112.500], ["M9", 234.080, 116.500], ["M9", 238.080, 108.500], ["M9", 238.080, 112.500], ["M9", 238.080, 116.500], ["M9", 242.080, 108.500], ["M9", 242.080, 112.500], ["M9", 242.080, 116.500], ["M9", 234.080, 158.500], ["M9", 234.080, 162.500], ["M9", 234.080, 166.500], ["M9", 238.080, 158.500], ["M9", 238.080, 162.500], ["M9", 238.080, 166.500], ["M9", 242.080, 158.500], ["M9", 242.080, 162.500], ["M9", 242.080, 166.500], ["M9", 234.080, 208.500], ["M9", 234.080, 212.500], ["M9", 234.080, 216.500], ["M9", 238.080, 208.500], ["M9", 238.080, 212.500], ["M9", 238.080, 216.500], ["M9", 242.080, 208.500], ["M9", 242.080, 212.500], ["M9", 242.080, 216.500], ["M9", 234.080, 258.500], ["M9", 234.080, 262.500], ["M9", 234.080, 266.500], ["M9", 238.080, 258.500], ["M9", 238.080, 262.500], ["M9", 238.080, 266.500], ["M9", 242.080, 258.500], ["M9", 242.080, 262.500], ["M9", 242.080, 266.500], ["M9", 234.080, 308.500], ["M9", 234.080, 312.500], ["M9", 234.080, 316.500], ["M9", 238.080, 308.500], ["M9", 238.080, 312.500], ["M9", 238.080, 316.500], ["M9", 242.080, 308.500], ["M9", 242.080, 312.500], ["M9", 242.080, 316.500], ["M9", 284.080, 8.500], ["M9", 284.080, 12.500], ["M9", 284.080, 16.500], ["M9", 288.080, 8.500], ["M9", 288.080, 12.500], ["M9", 288.080, 16.500], ["M9", 292.080, 8.500], ["M9", 292.080, 12.500], ["M9", 292.080, 16.500], ["M9", 284.080, 58.500], ["M9", 284.080, 62.500], ["M9", 284.080, 66.500], ["M9", 288.080, 58.500], ["M9", 288.080, 62.500], ["M9", 288.080, 66.500], ["M9", 292.080, 58.500], ["M9", 292.080, 62.500], ["M9", 292.080, 66.500], ["M9", 284.080, 108.500], ["M9", 284.080, 112.500], ["M9", 284.080, 116.500], ["M9", 288.080, 108.500], ["M9", 288.080, 112.500], ["M9", 288.080, 116.500], ["M9", 292.080, 108.500], ["M9", 292.080, 112.500], ["M9", 292.080, 116.500], ["M9", 284.080, 158.500], ["M9", 284.080, 162.500], ["M9", 284.080, 166.500], ["M9", 288.080, 158.500], ["M9", 288.080, 162.500], ["M9", 288.080, 166.500], ["M9", 292.080, 158.500], ["M9", 292.080, 162.500], ["M9", 292.080, 166.500], ["M9", 284.080, 208.500], ["M9", 284.080, 212.500], ["M9", 284.080, 216.500], ["M9", 288.080, 208.500], ["M9", 288.080, 212.500], ["M9", 288.080, 216.500], ["M9", 292.080, 208.500], ["M9", 292.080, 212.500], ["M9", 292.080, 216.500], ["M9", 284.080, 258.500], ["M9", 284.080, 262.500], ["M9", 284.080, 266.500], ["M9", 288.080, 258.500], ["M9", 288.080, 262.500], ["M9", 288.080, 266.500], ["M9", 292.080, 258.500], ["M9", 292.080, 262.500], ["M9", 292.080, 266.500], ["M9", 284.080, 308.500], ["M9", 284.080, 312.500], ["M9", 284.080, 316.500], ["M9", 288.080, 308.500], ["M9", 288.080, 312.500], ["M9", 288.080, 316.500], ["M9", 292.080, 308.500], ["M9", 292.080, 312.500], ["M9", 292.080, 316.500], ["M9", 334.080, 8.500], ["M9", 334.080, 12.500], ["M9", 334.080, 16.500], ["M9", 338.080, 8.500], ["M9", 338.080, 12.500], ["M9", 338.080, 16.500], ["M9", 342.080, 8.500], ["M9", 342.080, 12.500], ["M9", 342.080, 16.500], ["M9", 334.080, 58.500], ["M9", 334.080, 62.500], ["M9", 334.080, 66.500], ["M9", 338.080, 58.500], ["M9", 338.080, 62.500], ["M9", 338.080, 66.500], ["M9", 342.080, 58.500], ["M9", 342.080, 62.500], ["M9", 342.080, 66.500], ["M9", 334.080, 108.500], ["M9", 334.080, 112.500], ["M9", 334.080, 116.500], ["M9", 338.080, 108.500], ["M9", 338.080, 112.500], ["M9", 338.080, 116.500], ["M9", 342.080, 108.500], ["M9", 342.080, 112.500], ["M9", 342.080, 116.500], ["M9", 334.080, 158.500], ["M9", 334.080, 162.500], ["M9", 334.080, 166.500], ["M9", 338.080, 158.500], ["M9", 338.080, 162.500], ["M9", 338.080, 166.500], ["M9", 342.080, 158.500], ["M9", 342.080, 162.500], ["M9", 342.080, 166.500], ["M9", 334.080, 208.500], ["M9", 334.080, 212.500], ["M9", 334.080, 216.500], ["M9", 338.080, 208.500], ["M9", 338.080, 212.500], ["M9", 338.080, 216.500], ["M9", 342.080, 208.500], ["M9", 342.080, 212.500], ["M9", 342.080, 216.500], ["M9", 334.080, 258.500], ["M9", 334.080, 262.500], ["M9", 334.080, 266.500], ["M9", 338.080, 258.500], ["M9", 338.080, 262.500], ["M9", 338.080, 266.500], ["M9", 342.080, 258.500], ["M9", 342.080, 262.500], ["M9", 342.080, 266.500], ["M9", 334.080, 308.500], ["M9", 334.080, 312.500], ["M9", 334.080, 316.500], ["M9", 338.080, 308.500], ["M9", 338.080, 312.500], ["M9", 338.080, 316.500], ["M9", 342.080, 308.500], ["M9", 342.080, 312.500], ["M9", 342.080, 316.500]]
sources.VSS = [["M9", 9.080, 33.500], ["M9", 9.080, 37.500], ["M9", 9.080, 41.500], ["M9", 13.080, 33.500], ["M9", 13.080, 37.500], ["M9", 13.080, 41.500], ["M9", 17.080, 33.500], ["M9", 17.080, 37.500], ["M9", 17.080, 41.500], ["M9", 9.080, 83.500], ["M9", 9.080, 87.500], ["M9", 9.080, 91.500], ["M9", 13.080, 83.500], ["M9", 13.080, 87.500], ["M9", 13.080, 91.500], ["M9", 17.080, 83.500], ["M9", 17.080, 87.500], ["M9", 17.080, 91.500], ["M9", 9.080, 133.500], ["M9", 9.080, 137.500], ["M9", 9.080, 141.500], ["M9", 13.080, 133.500], ["M9", 13.080, 137.500], ["M9", 13.080, 141.500], ["M9", 17.080, 133.500], ["M9", 17.080, 137.500], ["M9", 17.080, 141.500], ["M9", 9.080, 183.500], ["M9", 9.080, 187.500], ["M9", 9.080, 191.500], ["M9", 13.080, 183.500], ["M9", 13.080, 187.500], ["M9", 13.080, 191.500], ["M9", 17.080, 183.500], ["M9", 17.080, 187.500], ["M9", 17.080, 191.500], ["M9", 9.080, 233.500], ["M9", 9.080, 237.500], ["M9", 9.080, 241.500], ["M9", 13.080, 233.500], ["M9", 13.080, 237.500], ["M9", 13.080, 241.500], ["M9", 17.080, 233.500], ["M9", 17.080, 237.500], ["M9", 17.080, 241.500], ["M9", 9.080, 283.500], ["M9", 9.080, 287.500], ["M9", 9.080, 291.500], ["M9", 13.080, 283.500], ["M9", 13.080, 287.500], ["M9", 13.080, 291.500], ["M9", 17.080, 283.500], ["M9", 17.080, 287.500], ["M9", 17.080, 291.500], ["M9", 9.080, 333.500], ["M9", 9.080, 337.500], ["M9", 9.080, 341.500], ["M9", 13.080, 333.500], ["M9", 13.080, 337.500], ["M9", 13.080, 341.500], ["M9", 17.080, 333.500], ["M9", 17.080, 337.500], ["M9", 17.080, 341.500], ["M9", 59.080, 33.500], ["M9", 59.080, 37.500], ["M9", 59.080, 41.500], ["M9", 63.080, 33.500], ["M9", 63.080, 37.500], ["M9", 63.080, 41.500], ["M9", 67.080, 33.500], ["M9", 67.080, 37.500], ["M9", 67.080, 41.500], ["M9", 59.080, 83.500], ["M9", 59.080, 87.500], ["M9", 59.080, 91.500], ["M9", 63.080, 83.500], ["M9", 63.080, 87.500], ["M9", 63.080, 91.500], ["M9", 67.080, 83.500], ["M9", 67.080, 87.500], ["M9", 67.080, 91.500], ["M9", 59.080, 133.500], ["M9", 59.080, 137.500], ["M9", 59.080, 141.500], ["M9", 63.080, 133.500], ["M9", 63.080, 137.500], ["M9", 63.080, 141.500], ["M9", 67.080, 133.500], ["M9", 67.080, 137.500], ["M9", 67.080, 141.500], ["M9", 59.080, 183.500], ["M9", 59.080, 187.500], ["M9", 59.080, 191.500], ["M9", 63.080, 183.500], ["M9", 63.080, 187.500], ["M9", 63.080, 191.500], ["M9", 67.080, 183.500], ["M9", 67.080, 187.500], ["M9", 67.080, 191.500], ["M9", 59.080, 233.500], ["M9", 59.080, 237.500], ["M9", 59.080, 241.500], ["M9", 63.080, 233.500], ["M9", 63.080, 237.500], ["M9", 63.080, 241.500], ["M9", 67.080, 233.500], ["M9", 67.080, 237.500], ["M9", 67.080, 241.500], ["M9", 59.080, 283.500], ["M9", 59.080, 287.500], ["M9", 59.080, 291.500], ["M9", 63.080, 283.500], ["M9", 63.080, 287.500], ["M9", 63.080, 291.500], ["M9", 67.080, 283.500], ["M9", 67.080, 287.500], ["M9", 67.080, 291.500], ["M9", 59.080, 333.500], ["M9", 59.080, 337.500], ["M9", 59.080, 341.500], ["M9", 63.080, 333.500], ["M9", 63.080, 337.500], ["M9", 63.080, 341.500], ["M9", 67.080, 333.500], ["M9", 67.080, 337.500], ["M9", 67.080, 341.500], ["M9", 109.080, 33.500], ["M9", 109.080, 37.500], ["M9", 109.080, 41.500], ["M9", 113.080, 33.500], ["M9", 113.080, 37.500], ["M9", 113.080, 41.500], ["M9", 117.080, 33.500], ["M9", 117.080, 37.500], ["M9", 117.080, 41.500], ["M9", 109.080, 83.500], ["M9", 109.080, 87.500], ["M9", 109.080, 91.500], ["M9", 113.080, 83.500], ["M9", 113.080, 87.500], ["M9", 113.080, 91.500], ["M9", 117.080, 83.500], ["M9", 117.080, 87.500], ["M9", 117.080, 91.500], ["M9", 109.080, 133.500], ["M9", 109.080, 137.500], ["M9", 109.080, 141.500], ["M9", 113.080, 133.500], ["M9", 113.080, 137.500], ["M9", 113.080, 141.500], ["M9", 117.080, 133.500], ["M9", 117.080, 137.500], ["M9", 117.080, 141.500], ["M9", 109.080, 183.500], ["M9", 109.080, 187.500], ["M9", 109.080, 191.500], ["M9", 113.080, 183.500], ["M9", 113.080, 187.500], ["M9", 113.080, 191.500], ["M9", 117.080, 183.500], ["M9", 117.080, 187.500], ["M9", 117.080, 191.500], ["M9", 109.080, 233.500], ["M9", 109.080, 237.500], ["M9", 109.080, 241.500], ["M9", 113.080, 233.500], ["M9", 113.080, 237.500], ["M9", 113.080, 241.500], ["M9", 117.080, 233.500], ["M9", 117.080, 237.500], ["M9", 117.080, 241.500], ["M9", 109.080, 283.500], ["M9", 109.080, 287.500], ["M9", 109.080, 291.500], ["M9", 113.080, 283.500], ["M9", 113.080, 287.500], ["M9", 113.080, 291.500], ["M9", 117.080, 283.500], ["M9", 117.080, 287.500], ["M9", 117.080, 291.500], ["M9", 109.080, 333.500], ["M9", 109.080, 337.500], ["M9", 109.080, 341.500], ["M9", 113.080, 333.500], ["M9", 113.080, 337.500], ["M9", 113.080, 341.500], ["M9", 117.080, 333.500], ["M9", 117.080, 337.500], ["M9", 117.080, 341.500], ["M9", 159.080, 33.500], ["M9", 159.080, 37.500], ["M9", 159.080, 41.500], ["M9", 163.080, 33.500], ["M9", 163.080, 37.500], ["M9", 163.080, 41.500], ["M9", 167.080, 33.500], ["M9", 167.080, 37.500], ["M9", 167.080, 41.500], ["M9", 159.080, 83.500], ["M9", 159.080, 87.500], ["M9", 159.080, 91.500], ["M9", 163.080, 83.500], ["M9", 163.080, 87.500], ["M9", 163.080, 91.500], ["M9", 167.080, 83.500], ["M9", 167.080, 87.500], ["M9", 167.080, 91.500], ["M9", 159.080, 133.500], ["M9", 159.080, 137.500], ["M9", 159.080, 141.500], ["M9", 163.080, 133.500], ["M9", 163.080, 137.500], ["M9", 163.080, 141.500], ["M9", 167.080, 133.500], ["M9", 167.080, 137.500], ["M9", 167.080, 141.500], ["M9", 159.080, 183.500], ["M9", 159.080, 187.500], ["M9", 159.080, 191.500], ["M9", 163.080, 183.500], ["M9", 163.080, 187.500], ["M9", 163.080, 191.500], ["M9", 167.080, 183.500], ["M9", 167.080, 187.500], ["M9", 167.080, 191.500], ["M9", 159.080, 233.500], ["M9", 159.080, 237.500], ["M9", 159.080, 241.500], ["M9", 163.080, 233.500], ["M9", 163.080, 237.500], ["M9", 163.080, 241.500], ["M9", 167.080, 233.500], ["M9", 167.080, 237.500], ["M9", 167.080, 241.500], ["M9", 159.080, 283.500], ["M9", 159.080, 287.500], ["M9", 159.080, 291.500], ["M9", 163.080, 283.500], ["M9", 163.080, 287.500], ["M9", 163.080, 291.500], ["M9", 167.080, 283.500], ["M9", 167.080, 287.500], ["M9", 167.080, 291.500], ["M9", 159.080, 333.500], ["M9", 159.080, 337.500], ["M9", 159.080, 341.500], ["M9", 163.080, 333.500], ["M9", 163.080, 337.500], ["M9", 163.080, 341.500], ["M9", 167.080, 333.500], ["M9", 167.080, 337.500], ["M9", 167.080, 341.500], ["M9", 209.080, 33.500], ["M9", 209.080, 37.500], ["M9", 209.080, 41.500], ["M9", 213.080, 33.500], ["M9", 213.080, 37.500], ["M9", 213.080, 41.500], ["M9", 217.080, 33.500], ["M9", 217.080, 37.500], ["M9", 217.080, 41.500], ["M9", 209.080, 83.500], ["M9", 209.080, 87.500], ["M9", 209.080, 91.500], ["M9", 213.080, 83.500], ["M9", 213.080, 87.500], ["M9", 213.080, 91.500], ["M9", 217.080, 83.500], ["M9", 217.080, 87.500], ["M9", 217.080, 91.500], ["M9", 209.080, 133.500], ["M9", 209.080, 137.500], ["M9", 209.080, 141.500], ["M9", 213.080, 133.500], ["M9", 213.080, 137.500], ["M9", 213.080, 141.500], ["M9", 217.080, 133.500], ["M9", 217.080, 137.500], ["M9", 217.080, 141.500], ["M9", 209.080, 183.500], ["M9", 209.080, 187.500], ["M9", 209.080, 191.500], ["M9", 213.080, 183.500], ["M9", 213.080, 187.500], ["M9", 213.080, 191.500], ["M9", 217.080, 183.500], ["M9", 217.080, 187.500], ["M9", 217.080, 191.500], ["M9", 209.080, 233.500], ["M9", 209.080, 237.500], ["M9", 209.080, 241.500], ["M9", 213.080, 233.500], ["M9", 213.080, 237.500], ["M9", 213.080, 241.500], ["M9", 217.080, 233.500], ["M9", 217.080, 237.500], ["M9", 217.080, 241.500], ["M9", 209.080, 283.500], ["M9", 209.080, 287.500], ["M9", 209.080, 291.500], ["M9", 213.080, 283.500], ["M9", 213.080, 287.500], ["M9", 213.080, 291.500], ["M9", 217.080, 283.500], ["M9", 217.080, 287.500], ["M9", 217.080, 291.500], ["M9", 209.080, 333.500], ["M9", 209.080, 337.500], ["M9", 209.080, 341.500], ["M9", 213.080, 333.500], ["M9", 213.080, 337.500], ["M9", 213.080, 341.500], ["M9", 217.080, 333.500], ["M9", 217.080, 337.500], ["M9", 217.080, 341.500], ["M9", 259.080, 33.500], ["M9", 259.080, 37.500], ["M9", 259.080, 41.500], ["M9", 263.080, 33.500], ["M9", 263.080, 37.500], ["M9", 263.080, 41.500], ["M9", 267.080, 33.500], ["M9", 267.080, 37.500], ["M9", 267.080, 41.500], ["M9", 259.080, 83.500], ["M9", 259.080, 87.500], ["M9", 259.080, 91.500], ["M9", 263.080, 83.500], ["M9", 263.080, 87.500], ["M9", 263.080, 91.500], ["M9", 267.080, 83.500], ["M9", 267.080, 87.500], ["M9", 267.080, 91.500], ["M9", 259.080, 133.500], ["M9", 259.080, 137.500], ["M9", 259.080, 141.500], ["M9", 263.080, 133.500], ["M9", 263.080, 137.500], ["M9", 263.080, 141.500], ["M9", 267.080, 133.500], ["M9", 267.080, 137.500], ["M9", 267.080, 141.500], ["M9", 259.080, 183.500], ["M9", 259.080, 187.500], ["M9", 259.080, 191.500], ["M9", 263.080, 183.500], ["M9", 263.080, 187.500], ["M9", 263.080, 191.500], ["M9", 267.080, 183.500], ["M9", 267.080, 187.500], ["M9", 267.080, 191.500], ["M9", 259.080, 233.500], ["M9", 259.080, 237.500], ["M9", 259.080, 241.500], ["M9", 263.080, 233.500], ["M9", 263.080, 237.500], ["M9", 263.080, 241.500], ["M9", 267.080, 233.500], ["M9", 267.080, 237.500], ["M9", 267.080, 241.500], ["M9", 259.080, 283.500], ["M9", 259.080, 287.500], ["M9", 259.080, 291.500], ["M9", 263.080, 283.500], ["M9", 263.080, 287.500], ["M9", 263.080, 291.500], ["M9", 267.080, 283.500], ["M9", 267.080, 287.500], ["M9", 267.080, 291.500], ["M9", 259.080, 333.500], ["M9", 259.080, 337.500], ["M9", 259.080, 341.500], ["M9", 263.080, 333.500], ["M9", 263.080, 337.500], ["M9", 263.080, 341.500], ["M9", 267.080, 333.500], ["M9", 267.080, 337.500], ["M9", 267.080, 341.500], ["M9", 309.080, 33.500], ["M9", 309.080, 37.500], ["M9", 309.080, 41.500], ["M9", 313.080, 33.500], ["M9", 313.080, 37.500], ["M9", 313.080, 41.500], ["M9", 317.080, 33.500], ["M9", 317.080, 37.500], ["M9", 317.080, 41.500], ["M9", 309.080, 83.500], ["M9", 309.080, 87.500], ["M9", 309.080, 91.500], ["M9", 313.080, 83.500], ["M9", 313.080, 87.500], ["M9", 313.080, 91.500], ["M9", 317.080, 83.500], ["M9", 317.080, 87.500], ["M9", 317.080, 91.500], ["M9", 309.080, 133.500], ["M9", 309.080, 137.500], ["M9", 309.080, 141.500], ["M9", 313.080, 133.500], ["M9", 313.080, 137.500], ["M9", 313.080, 141.500], ["M9", 317.080, 133.500], ["M9", 317.080, 137.500], ["M9", 317.080, 141.500], ["M9", 309.080, 183.500], ["M9", 309.080, 187.500], ["M9", 309.080, 191.500], ["M9", 313.080, 183.500], ["M9", 313.080, 187.500], ["M9", 313.080, 191.500], ["M9", 317.080, 183.500], ["M9", 317.080, 187.500], ["M9", 317.080, 191.500], ["M9", 309.080, 233.500], ["M9", 309.080, 237.500], ["M9", 309.080, 241.500], ["M9", 313.080, 233.500], ["M9", 313.080, 237.500], ["M9", 313.080, 241.500], ["M9", 317.080, 233.500], ["M9", 317.080, 237.500], ["M9", 317.080, 241.500], ["M9", 309.080, 283.500], ["M9", 309.080, 287.500], ["M9", 309.080, 291.500], ["M9", 313.080, 283.500], ["M9", 313.080, 287.500], ["M9", 313.080, 291.500], ["M9", 317.080, 283.500], ["M9", 317.080, 287.500], ["M9", 317.080, 291.500], ["M9", 309.080, 333.500], ["M9", 309.080, 337.500], ["M9", 309.080, 341.500], ["M9", 313.080, 333.500], ["M9", 313.080, 337.500], ["M9", 313.080, 341.500], ["M9", 317.080, 333.500], ["M9", 317.080, 337.500], ["M9", 317.080, 341.500]]
