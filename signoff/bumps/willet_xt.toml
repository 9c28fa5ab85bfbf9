# Bump sites of the top, written by the top's power grid script
[power]
sources.VDD = [["M9", 338.080, 12.500], ["M9", 338.080, 62.500], ["M9", 338.080, 112.500], ["M9", 338.080, 162.500], ["M9", 338.080, 212.500], ["M9", 338.080, 262.500], ["M9", 338.080, 312.500], ["M9", 338.080, 362.500], ["M9", 288.080, 12.500], ["M9", 288.080, 62.500], ["M9", 288.080, 112.500], ["M9", 288.080, 162.500], ["M9", 288.080, 212.500], ["M9", 288.080, 262.500], ["M9", 288.080, 312.500], ["M9", 288.080, 362.500], ["M9", 238.080, 12.500], ["M9", 238.080, 62.500], ["M9", 238.080, 112.500], ["M9", 238.080, 162.500], ["M9", 238.080, 212.500], ["M9", 238.080, 262.500], ["M9", 238.080, 312.500], ["M9", 238.080, 362.500], ["M9", 188.080, 12.500], ["M9", 188.080, 62.500], ["M9", 188.080, 112.500], ["M9", 188.080, 162.500], ["M9", 188.080, 212.500], ["M9", 188.080, 262.500], ["M9", 188.080, 312.500], ["M9", 188.080, 362.500], ["M9", 138.080, 12.500], ["M9", 138.080, 62.500], ["M9", 138.080, 112.500], ["M9", 138.080, 162.500], ["M9", 138.080, 212.500], ["M9", 138.080, 262.500], ["M9", 138.080, 312.500], ["M9", 138.080, 362.500], ["M9", 88.080, 12.500], ["M9", 88.080, 62.500], ["M9", 88.080, 112.500], ["M9", 88.080, 162.500], ["M9", 88.080, 212.500], ["M9", 88.080, 262.500], ["M9", 88.080, 312.500], ["M9", 88.080, 362.500], ["M9", 38.080, 12.500], ["M9", 38.080, 62.500], ["M9", 38.080, 112.500], ["M9", 38.080, 162.500], ["M9", 38.080, 212.500], ["M9", 38.080, 262.500], ["M9", 38.080, 312.500], ["M9", 38.080, 362.500]]
sources.VSS = [["M9", 313.080, 37.500], ["M9", 313.080, 87.500], ["M9", 313.080, 137.500], ["M9", 313.080, 187.500], ["M9", 313.080, 237.500], ["M9", 313.080, 287.500], ["M9", 313.080, 337.500], ["M9", 263.080, 37.500], ["M9", 263.080, 87.500], ["M9", 263.080, 137.500], ["M9", 263.080, 187.500], ["M9", 263.080, 237.500], ["M9", 263.080, 287.500], ["M9", 263.080, 337.500], ["M9", 213.080, 37.500], ["M9", 213.080, 87.500], ["M9", 213.080, 137.500], ["M9", 213.080, 187.500], ["M9", 213.080, 237.500], ["M9", 213.080, 287.500], ["M9", 213.080, 337.500], ["M9", 163.080, 37.500], ["M9", 163.080, 87.500], ["M9", 163.080, 137.500], ["M9", 163.080, 187.500], ["M9", 163.080, 237.500], ["M9", 163.080, 287.500], ["M9", 163.080, 337.500], ["M9", 113.080, 37.500], ["M9", 113.080, 87.500], ["M9", 113.080, 137.500], ["M9", 113.080, 187.500], ["M9", 113.080, 237.500], ["M9", 113.080, 287.500], ["M9", 113.080, 337.500], ["M9", 63.080, 37.500], ["M9", 63.080, 87.500], ["M9", 63.080, 137.500], ["M9", 63.080, 187.500], ["M9", 63.080, 237.500], ["M9", 63.080, 287.500], ["M9", 63.080, 337.500], ["M9", 13.080, 37.500], ["M9", 13.080, 87.500], ["M9", 13.080, 137.500], ["M9", 13.080, 187.500], ["M9", 13.080, 237.500], ["M9", 13.080, 287.500], ["M9", 13.080, 337.500]]
