# Bump sites of the top, written by the top's power grid script
[power]
sources.VDD = [["M9", 333.080, 12.500], ["M9", 333.080, 62.500], ["M9", 333.080, 112.500], ["M9", 333.080, 162.500], ["M9", 333.080, 212.500], ["M9", 333.080, 262.500], ["M9", 333.080, 312.500], ["M9", 333.080, 362.500], ["M9", 283.080, 12.500], ["M9", 283.080, 62.500], ["M9", 283.080, 112.500], ["M9", 283.080, 162.500], ["M9", 283.080, 212.500], ["M9", 283.080, 262.500], ["M9", 283.080, 312.500], ["M9", 283.080, 362.500], ["M9", 233.080, 12.500], ["M9", 233.080, 62.500], ["M9", 233.080, 112.500], ["M9", 233.080, 162.500], ["M9", 233.080, 212.500], ["M9", 233.080, 262.500], ["M9", 233.080, 312.500], ["M9", 233.080, 362.500], ["M9", 183.080, 12.500], ["M9", 183.080, 62.500], ["M9", 183.080, 112.500], ["M9", 183.080, 162.500], ["M9", 183.080, 212.500], ["M9", 183.080, 262.500], ["M9", 183.080, 312.500], ["M9", 183.080, 362.500], ["M9", 133.080, 12.500], ["M9", 133.080, 62.500], ["M9", 133.080, 112.500], ["M9", 133.080, 162.500], ["M9", 133.080, 212.500], ["M9", 133.080, 262.500], ["M9", 133.080, 312.500], ["M9", 133.080, 362.500], ["M9", 83.080, 12.500], ["M9", 83.080, 62.500], ["M9", 83.080, 112.500], ["M9", 83.080, 162.500], ["M9", 83.080, 212.500], ["M9", 83.080, 262.500], ["M9", 83.080, 312.500], ["M9", 83.080, 362.500], ["M9", 33.080, 12.500], ["M9", 33.080, 62.500], ["M9", 33.080, 112.500], ["M9", 33.080, 162.500], ["M9", 33.080, 212.500], ["M9", 33.080, 262.500], ["M9", 33.080, 312.500], ["M9", 33.080, 362.500]]
sources.VSS = [["M9", 308.080, 37.500], ["M9", 308.080, 87.500], ["M9", 308.080, 137.500], ["M9", 308.080, 187.500], ["M9", 308.080, 237.500], ["M9", 308.080, 287.500], ["M9", 308.080, 337.500], ["M9", 258.080, 37.500], ["M9", 258.080, 87.500], ["M9", 258.080, 137.500], ["M9", 258.080, 187.500], ["M9", 258.080, 237.500], ["M9", 258.080, 287.500], ["M9", 258.080, 337.500], ["M9", 208.080, 37.500], ["M9", 208.080, 87.500], ["M9", 208.080, 137.500], ["M9", 208.080, 187.500], ["M9", 208.080, 237.500], ["M9", 208.080, 287.500], ["M9", 208.080, 337.500], ["M9", 158.080, 37.500], ["M9", 158.080, 87.500], ["M9", 158.080, 137.500], ["M9", 158.080, 187.500], ["M9", 158.080, 237.500], ["M9", 158.080, 287.500], ["M9", 158.080, 337.500], ["M9", 108.080, 37.500], ["M9", 108.080, 87.500], ["M9", 108.080, 137.500], ["M9", 108.080, 187.500], ["M9", 108.080, 237.500], ["M9", 108.080, 287.500], ["M9", 108.080, 337.500], ["M9", 58.080, 37.500], ["M9", 58.080, 87.500], ["M9", 58.080, 137.500], ["M9", 58.080, 187.500], ["M9", 58.080, 237.500], ["M9", 58.080, 287.500], ["M9", 58.080, 337.500], ["M9", 8.080, 37.500], ["M9", 8.080, 87.500], ["M9", 8.080, 137.500], ["M9", 8.080, 187.500], ["M9", 8.080, 237.500], ["M9", 8.080, 287.500], ["M9", 8.080, 337.500]]
