# Bump sites of the top, written by the top's power grid script
[power]
sources.VDD = [["M9", 35.080, 8.500], ["M9", 35.080, 12.500], ["M9", 35.080, 16.500], ["M9", 41.080, 8.500], ["M9", 41.080, 12.500], ["M9", 41.080, 16.500], ["M9", 35.080, 58.500], ["M9", 35.080, 62.500], ["M9", 35.080, 66.500], ["M9", 41.080, 58.500], ["M9", 41.080, 62.500], ["M9", 41.080, 66.500], ["M9", 35.080, 108.500], ["M9", 35.080, 112.500], ["M9", 35.080, 116.500], ["M9", 41.080, 108.500], ["M9", 41.080, 112.500], ["M9", 41.080, 116.500], ["M9", 35.080, 158.500], ["M9", 35.080, 162.500], ["M9", 35.080, 166.500], ["M9", 41.080, 158.500], ["M9", 41.080, 162.500], ["M9", 41.080, 166.500], ["M9", 35.080, 208.500], ["M9", 35.080, 212.500], ["M9", 35.080, 216.500], ["M9", 41.080, 208.500], ["M9", 41.080, 212.500], ["M9", 41.080, 216.500], ["M9", 35.080, 258.500], ["M9", 35.080, 262.500], ["M9", 35.080, 266.500], ["M9", 41.080, 258.500], ["M9", 41.080, 262.500], ["M9", 41.080, 266.500], ["M9", 35.080, 308.500], ["M9", 35.080, 312.500], ["M9", 35.080, 316.500], ["M9", 41.080, 308.500], ["M9", 41.080, 312.500], ["M9", 41.080, 316.500], ["M9", 85.080, 8.500], ["M9", 85.080, 12.500], ["M9", 85.080, 16.500], ["M9", 91.080, 8.500], ["M9", 91.080, 12.500], ["M9", 91.080, 16.500], ["M9", 85.080, 58.500], ["M9", 85.080, 62.500], ["M9", 85.080, 66.500], ["M9", 91.080, 58.500], ["M9", 91.080, 62.500], ["M9", 91.080, 66.500], ["M9", 85.080, 108.500], ["M9", 85.080, 112.500], ["M9", 85.080, 116.500], ["M9", 91.080, 108.500], ["M9", 91.080, 112.500], ["M9", 91.080, 116.500], ["M9", 85.080, 158.500], ["M9", 85.080, 162.500], ["M9", 85.080, 166.500], ["M9", 91.080, 158.500], ["M9", 91.080, 162.500], ["M9", 91.080, 166.500], ["M9", 85.080, 208.500], ["M9", 85.080, 212.500], ["M9", 85.080, 216.500], ["M9", 91.080, 208.500], ["M9", 91.080, 212.500], ["M9", 91.080, 216.500], ["M9", 85.080, 258.500], ["M9", 85.080, 262.500], ["M9", 85.080, 266.500], ["M9", 91.080, 258.500], ["M9", 91.080, 262.500], ["M9", 91.080, 266.500], ["M9", 85.080, 308.500], ["M9", 85.080, 312.500], ["M9", 85.080, 316.500], ["M9", 91.080, 308.500], ["M9", 91.080, 312.500], ["M9", 91.080, 316.500], ["M9", 135.080, 8.500], ["M9", 135.080, 12.500], ["M9", 135.080, 16.500], ["M9", 141.080, 8.500], ["M9", 141.080, 12.500], ["M9", 141.080, 16.500], ["M9", 135.080, 58.500], ["M9", 135.080, 62.500], ["M9", 135.080, 66.500], ["M9", 141.080, 58.500], ["M9", 141.080, 62.500], ["M9", 141.080, 66.500], ["M9", 135.080, 108.500], ["M9", 135.080, 112.500], ["M9", 135.080, 116.500], ["M9", 141.080, 108.500], ["M9", 141.080, 112.500], ["M9", 141.080, 116.500], ["M9", 135.080, 158.500], ["M9", 135.080, 162.500], ["M9", 135.080, 166.500], ["M9", 141.080, 158.500], ["M9", 141.080, 162.500], ["M9", 141.080, 166.500], ["M9", 135.080, 208.500], ["M9", 135.080, 212.500], ["M9", 135.080, 216.500], ["M9", 141.080, 208.500], ["M9", 141.080, 212.500], ["M9", 141.080, 216.500], ["M9", 135.080, 258.500], ["M9", 135.080, 262.500], ["M9", 135.080, 266.500], ["M9", 141.080, 258.500], ["M9", 141.080, 262.500], ["M9", 141.080, 266.500], ["M9", 135.080, 308.500], ["M9", 135.080, 312.500], ["M9", 135.080, 316.500], ["M9", 141.080, 308.500], ["M9", 141.080, 312.500], ["M9", 141.080, 316.500], ["M9", 185.080, 8.500], ["M9", 185.080, 12.500], ["M9", 185.080, 16.500], ["M9", 191.080, 8.500], ["M9", 191.080, 12.500], ["M9", 191.080, 16.500], ["M9", 185.080, 58.500], ["M9", 185.080, 62.500], ["M9", 185.080, 66.500], ["M9", 191.080, 58.500], ["M9", 191.080, 62.500], ["M9", 191.080, 66.500], ["M9", 185.080, 108.500], ["M9", 185.080, 112.500], ["M9", 185.080, 116.500], ["M9", 191.080, 108.500], ["M9", 191.080, 112.500], ["M9", 191.080, 116.500], ["M9", 185.080, 158.500], ["M9", 185.080, 162.500], ["M9", 185.080, 166.500], ["M9", 191.080, 158.500], ["M9", 191.080, 162.500], ["M9", 191.080, 166.500], ["M9", 185.080, 208.500], ["M9", 185.080, 212.500], ["M9", 185.080, 216.500], ["M9", 191.080, 208.500], ["M9", 191.080, 212.500], ["M9", 191.080, 216.500], ["M9", 185.080, 258.500], ["M9", 185.080, 262.500], ["M9", 185.080, 266.500], ["M9", 191.080, 258.500], ["M9", 191.080, 262.500], ["M9", 191.080, 266.500], ["M9", 185.080, 308.500], ["M9", 185.080, 312.500], ["M9", 185.080, 316.500], ["M9", 191.080, 308.500], ["M9", 191.080, 312.500], ["M9", 191.080, 316.500], ["M9", 235.080, 8.500], ["M9", 235.080, 12.500], ["M9", 235.080, 16.500], ["M9", 241.080, 8.500], ["M9", 241.080, 12.500], ["M9", 241.080, 16.500], ["M9", 235.080, 58.500], ["M9", 235.080, 62.500], ["M9", 235.080, 66.500], ["M9", 241.080, 58.500], ["M9", 241.080, 62.500], ["M9", 241.080, 66.500], ["M9", 235.080, 108.500], ["M9", 235.080, 112.500], ["M9", 235.080, 116.500], ["M9", 241.080, 108.500], ["M9", 241.080, 112.500], ["M9", 241.080, 116.500], ["M9", 235.080, 158.500], ["M9", 235.080, 162.500], ["M9", 235.080, 166.500], ["M9", 241.080, 158.500], ["M9", 241.080, 162.500], ["M9", 241.080, 166.500], ["M9", 235.080, 208.500], ["M9", 235.080, 212.500], ["M9", 235.080, 216.500], ["M9", 241.080, 208.500], ["M9", 241.080, 212.500], ["M9", 241.080, 216.500], ["M9", 235.080, 258.500], ["M9", 235.080, 262.500], ["M9", 235.080, 266.500], ["M9", 241.080, 258.500], ["M9", 241.080, 262.500], ["M9", 241.080, 266.500], ["M9", 235.080, 308.500], ["M9", 235.080, 312.500], ["M9", 235.080, 316.500], ["M9", 241.080, 308.500], ["M9", 241.080, 312.500], ["M9", 241.080, 316.500], ["M9", 285.080, 8.500], ["M9", 285.080, 12.500], ["M9", 285.080, 16.500], ["M9", 291.080, 8.500], ["M9", 291.080, 12.500], ["M9", 291.080, 16.500], ["M9", 285.080, 58.500], ["M9", 285.080, 62.500], ["M9", 285.080, 66.500], ["M9", 291.080, 58.500], ["M9", 291.080, 62.500], ["M9", 291.080, 66.500], ["M9", 285.080, 108.500], ["M9", 285.080, 112.500], ["M9", 285.080, 116.500], ["M9", 291.080, 108.500], ["M9", 291.080, 112.500], ["M9", 291.080, 116.500], ["M9", 285.080, 158.500], ["M9", 285.080, 162.500], ["M9", 285.080, 166.500], ["M9", 291.080, 158.500], ["M9", 291.080, 162.500], ["M9", 291.080, 166.500], ["M9", 285.080, 208.500], ["M9", 285.080, 212.500], ["M9", 285.080, 216.500], ["M9", 291.080, 208.500], ["M9", 291.080, 212.500], ["M9", 291.080, 216.500], ["M9", 285.080, 258.500], ["M9", 285.080, 262.500], ["M9", 285.080, 266.500], ["M9", 291.080, 258.500], ["M9", 291.080, 262.500], ["M9", 291.080, 266.500], ["M9", 285.080, 308.500], ["M9", 285.080, 312.500], ["M9", 285.080, 316.500], ["M9", 291.080, 308.500], ["M9", 291.080, 312.500], ["M9", 291.080, 316.500], ["M9", 335.080, 8.500], ["M9", 335.080, 12.500], ["M9", 335.080, 16.500], ["M9", 341.080, 8.500], ["M9", 341.080, 12.500], ["M9", 341.080, 16.500], ["M9", 335.080, 58.500], ["M9", 335.080, 62.500], ["M9", 335.080, 66.500], ["M9", 341.080, 58.500], ["M9", 341.080, 62.500], ["M9", 341.080, 66.500], ["M9", 335.080, 108.500], ["M9", 335.080, 112.500], ["M9", 335.080, 116.500], ["M9", 341.080, 108.500], ["M9", 341.080, 112.500], ["M9", 341.080, 116.500], ["M9", 335.080, 158.500], ["M9", 335.080, 162.500], ["M9", 335.080, 166.500], ["M9", 341.080, 158.500], ["M9", 341.080, 162.500], ["M9", 341.080, 166.500], ["M9", 335.080, 208.500], ["M9", 335.080, 212.500], ["M9", 335.080, 216.500], ["M9", 341.080, 208.500], ["M9", 341.080, 212.500], ["M9", 341.080, 216.500], ["M9", 335.080, 258.500], ["M9", 335.080, 262.500], ["M9", 335.080, 266.500], ["M9", 341.080, 258.500], ["M9", 341.080, 262.500], ["M9", 341.080, 266.500], ["M9", 335.080, 308.500], ["M9", 335.080, 312.500], ["M9", 335.080, 316.500], ["M9", 341.080, 308.500], ["M9", 341.080, 312.500], ["M9", 341.080, 316.500]]
sources.VSS = [["M9", 10.080, 33.500], ["M9", 10.080, 37.500], ["M9", 10.080, 41.500], ["M9", 16.080, 33.500], ["M9", 16.080, 37.500], ["M9", 16.080, 41.500], ["M9", 10.080, 83.500], ["M9", 10.080, 87.500], ["M9", 10.080, 91.500], ["M9", 16.080, 83.500], ["M9", 16.080, 87.500], ["M9", 16.080, 91.500], ["M9", 10.080, 133.500], ["M9", 10.080, 137.500], ["M9", 10.080, 141.500], ["M9", 16.080, 133.500], ["M9", 16.080, 137.500], ["M9", 16.080, 141.500], ["M9", 10.080, 183.500], ["M9", 10.080, 187.500], ["M9", 10.080, 191.500], ["M9", 16.080, 183.500], ["M9", 16.080, 187.500], ["M9", 16.080, 191.500], ["M9", 10.080, 233.500], ["M9", 10.080, 237.500], ["M9", 10.080, 241.500], ["M9", 16.080, 233.500], ["M9", 16.080, 237.500], ["M9", 16.080, 241.500], ["M9", 10.080, 283.500], ["M9", 10.080, 287.500], ["M9", 10.080, 291.500], ["M9", 16.080, 283.500], ["M9", 16.080, 287.500], ["M9", 16.080, 291.500], ["M9", 10.080, 333.500], ["M9", 10.080, 337.500], ["M9", 10.080, 341.500], ["M9", 16.080, 333.500], ["M9", 16.080, 337.500], ["M9", 16.080, 341.500], ["M9", 60.080, 33.500], ["M9", 60.080, 37.500], ["M9", 60.080, 41.500], ["M9", 66.080, 33.500], ["M9", 66.080, 37.500], ["M9", 66.080, 41.500], ["M9", 60.080, 83.500], ["M9", 60.080, 87.500], ["M9", 60.080, 91.500], ["M9", 66.080, 83.500], ["M9", 66.080, 87.500], ["M9", 66.080, 91.500], ["M9", 60.080, 133.500], ["M9", 60.080, 137.500], ["M9", 60.080, 141.500], ["M9", 66.080, 133.500], ["M9", 66.080, 137.500], ["M9", 66.080, 141.500], ["M9", 60.080, 183.500], ["M9", 60.080, 187.500], ["M9", 60.080, 191.500], ["M9", 66.080, 183.500], ["M9", 66.080, 187.500], ["M9", 66.080, 191.500], ["M9", 60.080, 233.500], ["M9", 60.080, 237.500], ["M9", 60.080, 241.500], ["M9", 66.080, 233.500], ["M9", 66.080, 237.500], ["M9", 66.080, 241.500], ["M9", 60.080, 283.500], ["M9", 60.080, 287.500], ["M9", 60.080, 291.500], ["M9", 66.080, 283.500], ["M9", 66.080, 287.500], ["M9", 66.080, 291.500], ["M9", 60.080, 333.500], ["M9", 60.080, 337.500], ["M9", 60.080, 341.500], ["M9", 66.080, 333.500], ["M9", 66.080, 337.500], ["M9", 66.080, 341.500], ["M9", 110.080, 33.500], ["M9", 110.080, 37.500], ["M9", 110.080, 41.500], ["M9", 116.080, 33.500], ["M9", 116.080, 37.500], ["M9", 116.080, 41.500], ["M9", 110.080, 83.500], ["M9", 110.080, 87.500], ["M9", 110.080, 91.500], ["M9", 116.080, 83.500], ["M9", 116.080, 87.500], ["M9", 116.080, 91.500], ["M9", 110.080, 133.500], ["M9", 110.080, 137.500], ["M9", 110.080, 141.500], ["M9", 116.080, 133.500], ["M9", 116.080, 137.500], ["M9", 116.080, 141.500], ["M9", 110.080, 183.500], ["M9", 110.080, 187.500], ["M9", 110.080, 191.500], ["M9", 116.080, 183.500], ["M9", 116.080, 187.500], ["M9", 116.080, 191.500], ["M9", 110.080, 233.500], ["M9", 110.080, 237.500], ["M9", 110.080, 241.500], ["M9", 116.080, 233.500], ["M9", 116.080, 237.500], ["M9", 116.080, 241.500], ["M9", 110.080, 283.500], ["M9", 110.080, 287.500], ["M9", 110.080, 291.500], ["M9", 116.080, 283.500], ["M9", 116.080, 287.500], ["M9", 116.080, 291.500], ["M9", 110.080, 333.500], ["M9", 110.080, 337.500], ["M9", 110.080, 341.500], ["M9", 116.080, 333.500], ["M9", 116.080, 337.500], ["M9", 116.080, 341.500], ["M9", 160.080, 33.500], ["M9", 160.080, 37.500], ["M9", 160.080, 41.500], ["M9", 166.080, 33.500], ["M9", 166.080, 37.500], ["M9", 166.080, 41.500], ["M9", 160.080, 83.500], ["M9", 160.080, 87.500], ["M9", 160.080, 91.500], ["M9", 166.080, 83.500], ["M9", 166.080, 87.500], ["M9", 166.080, 91.500], ["M9", 160.080, 133.500], ["M9", 160.080, 137.500], ["M9", 160.080, 141.500], ["M9", 166.080, 133.500], ["M9", 166.080, 137.500], ["M9", 166.080, 141.500], ["M9", 160.080, 183.500], ["M9", 160.080, 187.500], ["M9", 160.080, 191.500], ["M9", 166.080, 183.500], ["M9", 166.080, 187.500], ["M9", 166.080, 191.500], ["M9", 160.080, 233.500], ["M9", 160.080, 237.500], ["M9", 160.080, 241.500], ["M9", 166.080, 233.500], ["M9", 166.080, 237.500], ["M9", 166.080, 241.500], ["M9", 160.080, 283.500], ["M9", 160.080, 287.500], ["M9", 160.080, 291.500], ["M9", 166.080, 283.500], ["M9", 166.080, 287.500], ["M9", 166.080, 291.500], ["M9", 160.080, 333.500], ["M9", 160.080, 337.500], ["M9", 160.080, 341.500], ["M9", 166.080, 333.500], ["M9", 166.080, 337.500], ["M9", 166.080, 341.500], ["M9", 210.080, 33.500], ["M9", 210.080, 37.500], ["M9", 210.080, 41.500], ["M9", 216.080, 33.500], ["M9", 216.080, 37.500], ["M9", 216.080, 41.500], ["M9", 210.080, 83.500], ["M9", 210.080, 87.500], ["M9", 210.080, 91.500], ["M9", 216.080, 83.500], ["M9", 216.080, 87.500], ["M9", 216.080, 91.500], ["M9", 210.080, 133.500], ["M9", 210.080, 137.500], ["M9", 210.080, 141.500], ["M9", 216.080, 133.500], ["M9", 216.080, 137.500], ["M9", 216.080, 141.500], ["M9", 210.080, 183.500], ["M9", 210.080, 187.500], ["M9", 210.080, 191.500], ["M9", 216.080, 183.500], ["M9", 216.080, 187.500], ["M9", 216.080, 191.500], ["M9", 210.080, 233.500], ["M9", 210.080, 237.500], ["M9", 210.080, 241.500], ["M9", 216.080, 233.500], ["M9", 216.080, 237.500], ["M9", 216.080, 241.500], ["M9", 210.080, 283.500], ["M9", 210.080, 287.500], ["M9", 210.080, 291.500], ["M9", 216.080, 283.500], ["M9", 216.080, 287.500], ["M9", 216.080, 291.500], ["M9", 210.080, 333.500], ["M9", 210.080, 337.500], ["M9", 210.080, 341.500], ["M9", 216.080, 333.500], ["M9", 216.080, 337.500], ["M9", 216.080, 341.500], ["M9", 260.080, 33.500], ["M9", 260.080, 37.500], ["M9", 260.080, 41.500], ["M9", 266.080, 33.500], ["M9", 266.080, 37.500], ["M9", 266.080, 41.500], ["M9", 260.080, 83.500], ["M9", 260.080, 87.500], ["M9", 260.080, 91.500], ["M9", 266.080, 83.500], ["M9", 266.080, 87.500], ["M9", 266.080, 91.500], ["M9", 260.080, 133.500], ["M9", 260.080, 137.500], ["M9", 260.080, 141.500], ["M9", 266.080, 133.500], ["M9", 266.080, 137.500], ["M9", 266.080, 141.500], ["M9", 260.080, 183.500], ["M9", 260.080, 187.500], ["M9", 260.080, 191.500], ["M9", 266.080, 183.500], ["M9", 266.080, 187.500], ["M9", 266.080, 191.500], ["M9", 260.080, 233.500], ["M9", 260.080, 237.500], ["M9", 260.080, 241.500], ["M9", 266.080, 233.500], ["M9", 266.080, 237.500], ["M9", 266.080, 241.500], ["M9", 260.080, 283.500], ["M9", 260.080, 287.500], ["M9", 260.080, 291.500], ["M9", 266.080, 283.500], ["M9", 266.080, 287.500], ["M9", 266.080, 291.500], ["M9", 260.080, 333.500], ["M9", 260.080, 337.500], ["M9", 260.080, 341.500], ["M9", 266.080, 333.500], ["M9", 266.080, 337.500], ["M9", 266.080, 341.500], ["M9", 310.080, 33.500], ["M9", 310.080, 37.500], ["M9", 310.080, 41.500], ["M9", 316.080, 33.500], ["M9", 316.080, 37.500], ["M9", 316.080, 41.500], ["M9", 310.080, 83.500], ["M9", 310.080, 87.500], ["M9", 310.080, 91.500], ["M9", 316.080, 83.500], ["M9", 316.080, 87.500], ["M9", 316.080, 91.500], ["M9", 310.080, 133.500], ["M9", 310.080, 137.500], ["M9", 310.080, 141.500], ["M9", 316.080, 133.500], ["M9", 316.080, 137.500], ["M9", 316.080, 141.500], ["M9", 310.080, 183.500], ["M9", 310.080, 187.500], ["M9", 310.080, 191.500], ["M9", 316.080, 183.500], ["M9", 316.080, 187.500], ["M9", 316.080, 191.500], ["M9", 310.080, 233.500], ["M9", 310.080, 237.500], ["M9", 310.080, 241.500], ["M9", 316.080, 233.500], ["M9", 316.080, 237.500], ["M9", 316.080, 241.500], ["M9", 310.080, 283.500], ["M9", 310.080, 287.500], ["M9", 310.080, 291.500], ["M9", 316.080, 283.500], ["M9", 316.080, 287.500], ["M9", 316.080, 291.500], ["M9", 310.080, 333.500], ["M9", 310.080, 337.500], ["M9", 310.080, 341.500], ["M9", 316.080, 333.500], ["M9", 316.080, 337.500], ["M9", 316.080, 341.500]]
