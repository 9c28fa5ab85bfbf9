# Bump sites of the top, written by the top's power grid script
[power]
sources.VDD = [["M9", 335.080, 12.500], ["M9", 335.080, 62.500], ["M9", 335.080, 112.500], ["M9", 335.080, 162.500], ["M9", 335.080, 212.500], ["M9", 335.080, 262.500], ["M9", 335.080, 312.500], ["M9", 335.080, 362.500], ["M9", 285.080, 12.500], ["M9", 285.080, 62.500], ["M9", 285.080, 112.500], ["M9", 285.080, 162.500], ["M9", 285.080, 212.500], ["M9", 285.080, 262.500], ["M9", 285.080, 312.500], ["M9", 285.080, 362.500], ["M9", 235.080, 12.500], ["M9", 235.080, 62.500], ["M9", 235.080, 112.500], ["M9", 235.080, 162.500], ["M9", 235.080, 212.500], ["M9", 235.080, 262.500], ["M9", 235.080, 312.500], ["M9", 235.080, 362.500], ["M9", 185.080, 12.500], ["M9", 185.080, 62.500], ["M9", 185.080, 112.500], ["M9", 185.080, 162.500], ["M9", 185.080, 212.500], ["M9", 185.080, 262.500], ["M9", 185.080, 312.500], ["M9", 185.080, 362.500], ["M9", 135.080, 12.500], ["M9", 135.080, 62.500], ["M9", 135.080, 112.500], ["M9", 135.080, 162.500], ["M9", 135.080, 212.500], ["M9", 135.080, 262.500], ["M9", 135.080, 312.500], ["M9", 135.080, 362.500], ["M9", 85.080, 12.500], ["M9", 85.080, 62.500], ["M9", 85.080, 112.500], ["M9", 85.080, 162.500], ["M9", 85.080, 212.500], ["M9", 85.080, 262.500], ["M9", 85.080, 312.500], ["M9", 85.080, 362.500], ["M9", 35.080, 12.500], ["M9", 35.080, 62.500], ["M9", 35.080, 112.500], ["M9", 35.080, 162.500], ["M9", 35.080, 212.500], ["M9", 35.080, 262.500], ["M9", 35.080, 312.500], ["M9", 35.080, 362.500]]
sources.VSS = [["M9", 310.080, 37.500], ["M9", 310.080, 87.500], ["M9", 310.080, 137.500], ["M9", 310.080, 187.500], ["M9", 310.080, 237.500], ["M9", 310.080, 287.500], ["M9", 310.080, 337.500], ["M9", 260.080, 37.500], ["M9", 260.080, 87.500], ["M9", 260.080, 137.500], ["M9", 260.080, 187.500], ["M9", 260.080, 237.500], ["M9", 260.080, 287.500], ["M9", 260.080, 337.500], ["M9", 210.080, 37.500], ["M9", 210.080, 87.500], ["M9", 210.080, 137.500], ["M9", 210.080, 187.500], ["M9", 210.080, 237.500], ["M9", 210.080, 287.500], ["M9", 210.080, 337.500], ["M9", 160.080, 37.500], ["M9", 160.080, 87.500], ["M9", 160.080, 137.500], ["M9", 160.080, 187.500], ["M9", 160.080, 237.500], ["M9", 160.080, 287.500], ["M9", 160.080, 337.500], ["M9", 110.080, 37.500], ["M9", 110.080, 87.500], ["M9", 110.080, 137.500], ["M9", 110.080, 187.500], ["M9", 110.080, 237.500], ["M9", 110.080, 287.500], ["M9", 110.080, 337.500], ["M9", 60.080, 37.500], ["M9", 60.080, 87.500], ["M9", 60.080, 137.500], ["M9", 60.080, 187.500], ["M9", 60.080, 237.500], ["M9", 60.080, 287.500], ["M9", 60.080, 337.500], ["M9", 10.080, 37.500], ["M9", 10.080, 87.500], ["M9", 10.080, 137.500], ["M9", 10.080, 187.500], ["M9", 10.080, 237.500], ["M9", 10.080, 287.500], ["M9", 10.080, 337.500]]
