# Bump sites of the top, written by the top's power grid script
[power]
sources.VDD = [["M9", 329.080, 8.500], ["M9", 329.080, 12.500], ["M9", 329.080, 16.500], ["M9", 333.080, 8.500], ["M9", 333.080, 12.500], ["M9", 333.080, 16.500], ["M9", 337.080, 8.500], ["M9", 337.080, 12.500], ["M9", 337.080, 16.500], ["M9", 329.080, 58.500], ["M9", 329.080, 62.500], ["M9", 329.080, 66.500], ["M9", 333.080, 58.500], ["M9", 333.080, 62.500], ["M9", 333.080, 66.500], ["M9", 337.080, 58.500], ["M9", 337.080, 62.500], ["M9", 337.080, 66.500], ["M9", 329.080, 108.500], ["M9", 329.080, 112.500], ["M9", 329.080, 116.500], ["M9", 333.080, 108.500], ["M9", 333.080, 112.500], ["M9", 333.080, 116.500], ["M9", 337.080, 108.500], ["M9", 337.080, 112.500], ["M9", 337.080, 116.500], ["M9", 329.080, 158.500], ["M9", 329.080, 162.500], ["M9", 329.080, 166.500], ["M9", 333.080, 158.500], ["M9", 333.080, 162.500], ["M9", 333.080, 166.500], ["M9", 337.080, 158.500], ["M9", 337.080, 162.500], ["M9", 337.080, 166.500], ["M9", 329.080, 208.500], ["M9", 329.080, 212.500], ["M9", 329.080, 216.500], ["M9", 333.080, 208.500], ["M9", 333.080, 212.500], ["M9", 333.080, 216.500], ["M9", 337.080, 208.500], ["M9", 337.080, 212.500], ["M9", 337.080, 216.500], ["M9", 329.080, 258.500], ["M9", 329.080, 262.500], ["M9", 329.080, 266.500], ["M9", 333.080, 258.500], ["M9", 333.080, 262.500], ["M9", 333.080, 266.500], ["M9", 337.080, 258.500], ["M9", 337.080, 262.500], ["M9", 337.080, 266.500], ["M9", 329.080, 308.500], ["M9", 329.080, 312.500], ["M9", 329.080, 316.500], ["M9", 333.080, 308.500], ["M9", 333.080, 312.500], ["M9", 333.080, 316.500], ["M9", 337.080, 308.500], ["M9", 337.080, 312.500], ["M9", 337.080, 316.500], ["M9", 329.080, 358.500], ["M9", 329.080, 362.089], ["M9", 329.080, 362.089], ["M9", 333.080, 358.500], ["M9", 333.080, 362.089], ["M9", 333.080, 362.089], ["M9", 337.080, 358.500], ["M9", 337.080, 362.089], ["M9", 337.080, 362.089], ["M9", 279.080, 8.500], ["M9", 279.080, 12.500], ["M9", 279.080, 16.500], ["M9", 283.080, 8.500], ["M9", 283.080, 12.500], ["M9", 283.080, 16.500], ["M9", 287.080, 8.500], ["M9", 287.080, 12.500], ["M9", 287.080, 16.500], ["M9", 279.080, 58.500], ["M9", 279.080, 62.500], ["M9", 279.080, 66.500], ["M9", 283.080, 58.500], ["M9", 283.080, 62.500], ["M9", 283.080, 66.500], ["M9", 287.080, 58.500], ["M9", 287.080, 62.500], ["M9", 287.080, 66.500], ["M9", 279.080, 108.500], ["M9", 279.080, 112.500], ["M9", 279.080, 116.500], ["M9", 283.080, 108.500], ["M9", 283.080, 112.500], ["M9", 283.080, 116.500], ["M9", 287.080, 108.500], ["M9", 287.080, 112.500], ["M9", 287.080, 116.500], ["M9", 279.080, 158.500], ["M9", 279.080, 162.500], ["M9", 279.080, 166.500], ["M9", 283.080, 158.500], ["M9", 283.080, 162.500], ["M9", 283.080, 166.500], ["M9", 287.080, 158.500], ["M9", 287.080, 162.500], ["M9", 287.080, 166.500], ["M9", 279.080, 208.500], ["M9", 279.080, 212.500], ["M9", 279.080, 216.500], ["M9", 283.080, 208.500], ["M9", 283.080, 212.500], ["M9", 283.080, 216.500], ["M9", 287.080, 208.500], ["M9", 287.080, 212.500], ["M9", 287.080, 216.500], ["M9", 279.080, 258.500], ["M9", 279.080, 262.500], ["M9", 279.080, 266.500], ["M9", 283.080, 258.500], ["M9", 283.080, 262.500], ["M9", 283.080, 266.500], ["M9", 287.080, 258.500], ["M9", 287.080, 262.500], ["M9", 287.080, 266.500], ["M9", 279.080, 308.500], ["M9", 279.080, 312.500], ["M9", 279.080, 316.500], ["M9", 283.080, 308.500], ["M9", 283.080, 312.500], ["M9", 283.080, 316.500], ["M9", 287.080, 308.500], ["M9", 287.080, 312.500], ["M9", 287.080, 316.500], ["M9", 279.080, 358.500], ["M9", 279.080, 362.089], ["M9", 279.080, 362.089], ["M9", 283.080, 358.500], ["M9", 283.080, 362.089], ["M9", 283.080, 362.089], ["M9", 287.080, 358.500], ["M9", 287.080, 362.089], ["M9", 287.080, 362.089], ["M9", 229.080, 8.500], ["M9", 229.080, 12.500], ["M9", 229.080, 16.500], ["M9", 233.080, 8.500], ["M9", 233.080, 12.500], ["M9", 233.080, 16.500], ["M9", 237.080, 8.500], ["M9", 237.080, 12.500], ["M9", 237.080, 16.500], ["M9", 229.080, 58.500], ["M9", 229.080, 62.500], ["M9", 229.080, 66.500], ["M9", 233.080, 58.500], ["M9", 233.080, 62.500], ["M9", 233.080, 66.500], ["M9", 237.080, 58.500], ["M9", 237.080, 62.500], ["M9", 237.080, 66.500], ["M9", 229.080, 108.500], ["M9", 229.080, 112.500], ["M9", 229.080, 116.500], ["M9", 233.080, 108.500], ["M9", 233.080, 112.500], ["M9", 233.080, 116.500], ["M9", 237.080, 108.500], ["M9", 237.080, 112.500], ["M9", 237.080, 116.500], ["M9", 229.080, 158.500], ["M9", 229.080, 162.500], ["M9", 229.080, 166.500], ["M9", 233.080, 158.500], ["M9", 233.080, 162.500], ["M9", 233.080, 166.500], ["M9", 237.080, 158.500], ["M9", 237.080, 162.500], ["M9", 237.080, 166.500], ["M9", 229.080, 208.500], ["M9", 229.080, 212.500], ["M9", 229.080, 216.500], ["M9", 233.080, 208.500], ["M9", 233.080, 212.500], ["M9", 233.080, 216.500], ["M9", 237.080, 208.500], ["M9", 237.080, 212.500], ["M9", 237.080, 216.500], ["M9", 229.080, 258.500], ["M9", 229.080, 262.500], ["M9", 229.080, 266.500], ["M9", 233.080, 258.500], ["M9", 233.080, 262.500], ["M9", 233.080, 266.500], ["M9", 237.080, 258.500], ["M9", 237.080, 262.500], ["M9", 237.080, 266.500], ["M9", 229.080, 308.500], ["M9", 229.080, 312.500], ["M9", 229.080, 316.500], ["M9", 233.080, 308.500], ["M9", 233.080, 312.500], ["M9", 233.080, 316.500], ["M9", 237.080, 308.500], ["M9", 237.080, 312.500], ["M9", 237.080, 316.500], ["M9", 229.080, 358.500], ["M9", 229.080, 362.089], ["M9", 229.080, 362.089], ["M9", 233.080, 358.500], ["M9", 233.080, 362.089], ["M9", 233.080, 362.089], ["M9", 237.080, 358.500], ["M9", 237.080, 362.089], ["M9", 237.080, 362.089], ["M9", 179.080, 8.500], ["M9", 179.080, 12.500], ["M9", 179.080, 16.500], ["M9", 183.080, 8.500], ["M9", 183.080, 12.500], ["M9", 183.080, 16.500], ["M9", 187.080, 8.500], ["M9", 187.080, 12.500], ["M9", 187.080, 16.500], ["M9", 179.080, 58.500], ["M9", 179.080, 62.500], ["M9", 179.080, 66.500], ["M9", 183.080, 58.500], ["M9", 183.080, 62.500], ["M9", 183.080, 66.500], ["M9", 187.080, 58.500], ["M9", 187.080, 62.500], ["M9", 187.080, 66.500], ["M9", 179.080, 108.500], ["M9", 179.080, 112.500], ["M9", 179.080, 116.500], ["M9", 183.080, 108.500], ["M9", 183.080, 112.500], ["M9", 183.080, 116.500], ["M9", 187.080, 108.500], ["M9", 187.080, 112.500], ["M9", 187.080, 116.500], ["M9", 179.080, 158.500], ["M9", 179.080, 162.500], ["M9", 179.080, 166.500], ["M9", 183.080, 158.500], ["M9", 183.080, 162.500], ["M9", 183.080, 166.500], ["M9", 187.080, 158.500], ["M9", 187.080, 162.500], ["M9", 187.080, 166.500], ["M9", 179.080, 208.500], ["M9", 179.080, 212.500], ["M9", 179.080, 216.500], ["M9", 183.080, 208.500], ["M9", 183.080, 212.500], ["M9", 183.080, 216.500], ["M9", 187.080, 208.500], ["M9", 187.080, 212.500], ["M9", 187.080, 216.500], ["M9", 179.080, 258.500], ["M9", 179.080, 262.500], ["M9", 179.080, 266.500], ["M9", 183.080, 258.500], ["M9", 183.080, 262.500], ["M9", 183.080, 266.500], ["M9", 187.080, 258.500], ["M9", 187.080, 262.500], ["M9", 187.080, 266.500], ["M9", 179.080, 308.500], ["M9", 179.080, 312.500], ["M9", 179.080, 316.500], ["M9", 183.080, 308.500], ["M9", 183.080, 312.500], ["M9", 183.080, 316.500], ["M9", 187.080, 308.500], ["M9", 187.080, 312.500], ["M9", 187.080, 316.500], ["M9", 179.080, 358.500], ["M9", 179.080, 362.089], ["M9", 179.080, 362.089], ["M9", 183.080, 358.500], ["M9", 183.080, 362.089], ["M9", 183.080, 362.089], ["M9", 187.080, 358.500], ["M9", 187.080, 362.089], ["M9", 187.080, 362.089], ["M9", 129.080, 8.500], ["M9", 129.080, 12.500], ["M9", 129.080, 16.500], ["M9", 133.080, 8.500], ["M9", 133.080, 12.500], ["M9", 133.080, 16.500], ["M9", 137.080, 8.500], ["M9", 137.080, 12.500], ["M9", 137.080, 16.500], ["M9", 129.080, 58.500], ["M9", 129.080, 62.500], ["M9", 129.080, 66.500], ["M9", 133.080, 58.500], ["M9", 133.080, 62.500], ["M9", 133.080, 66.500], ["M9", 137.080, 58.500], ["M9", 137.080, 62.500], ["M9", 137.080, 66.500], ["M9", 129.080, 108.500], ["M9", 129.080, 112.500], ["M9", 129.080, 116.500], ["M9", 133.080, 108.500], ["M9", 133.080, 112.500], ["M9", 133.080, 116.500], ["M9", 137.080, 108.500], ["M9", 137.080, 112.500], ["M9", 137.080, 116.500], ["M9", 129.080, 158.500], ["M9", 129.080, 162.500], ["M9", 129.080, 166.500], ["M9", 133.080, 158.500], ["M9", 133.080, 162.500], ["M9", 133.080, 166.500], ["M9", 137.080, 158.500], ["M9", 137.080, 162.500], ["M9", 137.080, 166.500], ["M9", 129.080, 208.500], ["M9", 129.080, 212.500], ["M9", 129.080, 216.500], ["M9", 133.080, 208.500], ["M9", 133.080, 212.500], ["M9", 133.080, 216.500], ["M9", 137.080, 208.500], ["M9", 137.080, 212.500], ["M9", 137.080, 216.500], ["M9", 129.080, 258.500], ["M9", 129.080, 262.500], ["M9", 129.080, 266.500], ["M9", 133.080, 258.500], ["M9", 133.080, 262.500], ["M9", 133.080, 266.500], ["M9", 137.080, 258.500], ["M9", 137.080, 262.500], ["M9", 137.080, 266.500], ["M9", 129.080, 308.500], ["M9", 129.080, 312.500], ["M9", 129.080, 316.500], ["M9", 133.080, 308.500], ["M9", 133.080, 312.500], ["M9", 133.080, 316.500], ["M9", 137.080, 308.500], ["M9", 137.080, 312.500], ["M9", 137.080, 316.500], ["M9", 129.080, 358.500], ["M9", 129.080, 362.089], ["M9", 129.080, 362.089], ["M9", 133.080, 358.500], ["M9", 133.080, 362.089], ["M9", 133.080, 362.089], ["M9", 137.080, 358.500], ["M9", 137.080, 362.089], ["M9", 137.080, 362.089], ["M9", 79.080, 8.500], ["M9", 79.080, 12.500], ["M9", 79.080, 16.500], ["M9", 83.080, 8.500], ["M9", 83.080, 12.500], ["M9", 83.080, 16.500], ["M9", 87.080, 8.500], ["M9", 87.080, 12.500], ["M9", 87.080, 16.500], ["M9", 79.080, 58.500], ["M9", 79.080, 62.500], ["M9", 79.080, 66.500], ["M9", 83.080, 58.500], ["M9", 83.080, 62.500], ["M9", 83.080, 66.500], ["M9", 87.080, 58.500], ["M9", 87.080, 62.500], ["M9", 87.080, 66.500], ["M9", 79.080, 108.500], ["M9", 79.080, 112.500], ["M9", 79.080, 116.500], ["M9", 83.080, 108.500], ["M9", 83.080, 112.500], ["M9", 83.080, 116.500], ["M9", 87.080, 108.500], ["M9", 87.080, 112.500], ["M9", 87.080, 116.500], ["M9", 79.080, 158.500], ["M9", 79.080, 162.500], ["M9", 79.080, 166.500], ["M9", 83.080, 158.500], ["M9", 83.080, 162.500], ["M9", 83.080, 166.500], ["M9", 87.080, 158.500], ["M9", 87.080, 162.500], ["M9", 87.080, 166.500], ["M9", 79.080, 208.500], ["M9", 79.080, 212.500], ["M9", 79.080, 216.500], ["M9", 83.080, 208.500], ["M9", 83.080, 212.500], ["M9", 83.080, 216.500], ["M9", 87.080, 208.500], ["M9", 87.080, 212.500], ["M9", 87.080, 216.500], ["M9", 79.080, 258.500], ["M9", 79.080, 262.500], ["M9", 79.080, 266.500], ["M9", 83.080, 258.500], ["M9", 83.080, 262.500], ["M9", 83.080, 266.500], ["M9", 87.080, 258.500], ["M9", 87.080, 262.500], ["M9", 87.080, 266.500], ["M9", 79.080, 308.500], ["M9", 79.080, 312.500], ["M9", 79.080, 316.500], ["M9", 83.080, 308.500], ["M9", 83.080, 312.500], ["M9", 83.080, 316.500], ["M9", 87.080, 308.500], ["M9", 87.080, 312.500], ["M9", 87.080, 316.500], ["M9", 79.080, 358.500], ["M9", 79.080, 362.089], ["M9", 79.080, 362.089], ["M9", 83.080, 358.500], ["M9", 83.080, 362.089], ["M9", 83.080, 362.089], ["M9", 87.080, 358.500], ["M9", 87.080, 362.089], ["M9", 87.080, 362.089], ["M9", 29.080, 8.500], ["M9", 29.080, 12.500], ["M9", 29.080, 16.500], ["M9", 33.080, 8.500], ["M9", 33.080, 12.500], ["M9", 33.080, 16.500], ["M9", 37.080, 8.500], ["M9", 37.080, 12.500], ["M9", 37.080, 16.500], ["M9", 29.080, 58.500], ["M9", 29.080, 62.500], ["M9", 29.080, 66.500], ["M9", 33.080, 58.500], ["M9", 33.080, 62.500], ["M9", 33.080, 66.500], ["M9", 37.080, 58.500], ["M9", 37.080, 62.500], ["M9", 37.080, 66.500], ["M9", 29.080, 108.500], ["M9", 29.080, 112.500], ["M9", 29.080, 116.500], ["M9", 33.080, 108.500], ["M9", 33.080, 112.500], ["M9", 33.080, 116.500], ["M9", 37.080, 108.500], ["M9", 37.080, 112.500], ["M9", 37.080, 116.500], ["M9", 29.080, 158.500], ["M9", 29.080, 162.500], ["M9", 29.080, 166.500], ["M9", 33.080, 158.500], ["M9", 33.080, 162.500], ["M9", 33.080, 166.500], ["M9", 37.080, 158.500], ["M9", 37.080, 162.500], ["M9", 37.080, 166.500], ["M9", 29.080, 208.500], ["M9", 29.080, 212.500], ["M9", 29.080, 216.500], ["M9", 33.080, 208.500], ["M9", 33.080, 212.500], ["M9", 33.080, 216.500], ["M9", 37.080, 208.500], ["M9", 37.080, 212.500], ["M9", 37.080, 216.500], ["M9", 29.080, 258.500], ["M9", 29.080, 262.500], ["M9", 29.080, 266.500], ["M9", 33.080, 258.500], ["M9", 33.080, 262.500], ["M9", 33.080, 266.500], ["M9", 37.080, 258.500], ["M9", 37.080, 262.500], ["M9", 37.080, 266.500], ["M9", 29.080, 308.500], ["M9", 29.080, 312.500], ["M9", 29.080, 316.500], ["M9", 33.080, 308.500], ["M9", 33.080, 312.500], ["M9", 33.080, 316.500], ["M9", 37.080, 308.500], ["M9", 37.080, 312.500], ["M9", 37.080, 316.500], ["M9", 29.080, 358.500], ["M9", 29.080, 362.089], ["M9", 29.080, 362.089], ["M9", 33.080, 358.500], ["M9", 33.080, 362.089], ["M9", 33.080, 362.089], ["M9", 37.080, 358.500], ["M9", 37.080, 362.089], ["M9", 37.080, 362.089]]
sources.VSS = [["M9", 304.080, 33.500], ["M9", 304.080, 37.500], ["M9", 304.080, 41.500], ["M9", 308.080, 33.500], ["M9", 308.080, 37.500], ["M9", 308.080, 41.500], ["M9", 312.080, 33.500], ["M9", 312.080, 37.500], ["M9", 312.080, 41.500], ["M9", 304.080, 83.500], ["M9", 304.080, 87.500], ["M9", 304.080, 91.500], ["M9", 308.080, 83.500], ["M9", 308.080, 87.500], ["M9", 308.080, 91.500], ["M9", 312.080, 83.500], ["M9", 312.080, 87.500], ["M9", 312.080, 91.500], ["M9", 304.080, 133.500], ["M9", 304.080, 137.500], ["M9", 304.080, 141.500], ["M9", 308.080, 133.500], ["M9", 308.080, 137.500], ["M9", 308.080, 141.500], ["M9", 312.080, 133.500], ["M9", 312.080, 137.500], ["M9", 312.080, 141.500], ["M9", 304.080, 183.500], ["M9", 304.080, 187.500], ["M9", 304.080, 191.500], ["M9", 308.080, 183.500], ["M9", 308.080, 187.500], ["M9", 308.080, 191.500], ["M9", 312.080, 183.500], ["M9", 312.080, 187.500], ["M9", 312.080, 191.500], ["M9", 304.080, 233.500], ["M9", 304.080, 237.500], ["M9", 304.080, 241.500], ["M9", 308.080, 233.500], ["M9", 308.080, 237.500], ["M9", 308.080, 241.500], ["M9", 312.080, 233.500], ["M9", 312.080, 237.500], ["M9", 312.080, 241.500], ["M9", 304.080, 283.500], ["M9", 304.080, 287.500], ["M9", 304.080, 291.500], ["M9", 308.080, 283.500], ["M9", 308.080, 287.500], ["M9", 308.080, 291.500], ["M9", 312.080, 283.500], ["M9", 312.080, 287.500], ["M9", 312.080, 291.500], ["M9", 304.080, 333.500], ["M9", 304.080, 337.500], ["M9", 304.080, 341.500], ["M9", 308.080, 333.500], ["M9", 308.080, 337.500], ["M9", 308.080, 341.500], ["M9", 312.080, 333.500], ["M9", 312.080, 337.500], ["M9", 312.080, 341.500], ["M9", 254.080, 33.500], ["M9", 254.080, 37.500], ["M9", 254.080, 41.500], ["M9", 258.080, 33.500], ["M9", 258.080, 37.500], ["M9", 258.080, 41.500], ["M9", 262.080, 33.500], ["M9", 262.080, 37.500], ["M9", 262.080, 41.500], ["M9", 254.080, 83.500], ["M9", 254.080, 87.500], ["M9", 254.080, 91.500], ["M9", 258.080, 83.500], ["M9", 258.080, 87.500], ["M9", 258.080, 91.500], ["M9", 262.080, 83.500], ["M9", 262.080, 87.500], ["M9", 262.080, 91.500], ["M9", 254.080, 133.500], ["M9", 254.080, 137.500], ["M9", 254.080, 141.500], ["M9", 258.080, 133.500], ["M9", 258.080, 137.500], ["M9", 258.080, 141.500], ["M9", 262.080, 133.500], ["M9", 262.080, 137.500], ["M9", 262.080, 141.500], ["M9", 254.080, 183.500], ["M9", 254.080, 187.500], ["M9", 254.080, 191.500], ["M9", 258.080, 183.500], ["M9", 258.080, 187.500], ["M9", 258.080, 191.500], ["M9", 262.080, 183.500], ["M9", 262.080, 187.500], ["M9", 262.080, 191.500], ["M9", 254.080, 233.500], ["M9", 254.080, 237.500], ["M9", 254.080, 241.500], ["M9", 258.080, 233.500], ["M9", 258.080, 237.500], ["M9", 258.080, 241.500], ["M9", 262.080, 233.500], ["M9", 262.080, 237.500], ["M9", 262.080, 241.500], ["M9", 254.080, 283.500], ["M9", 254.080, 287.500], ["M9", 254.080, 291.500], ["M9", 258.080, 283.500], ["M9", 258.080, 287.500], ["M9", 258.080, 291.500], ["M9", 262.080, 283.500], ["M9", 262.080, 287.500], ["M9", 262.080, 291.500], ["M9", 254.080, 333.500], ["M9", 254.080, 337.500], ["M9", 254.080, 341.500], ["M9", 258.080, 333.500], ["M9", 258.080, 337.500], ["M9", 258.080, 341.500], ["M9", 262.080, 333.500], ["M9", 262.080, 337.500], ["M9", 262.080, 341.500], ["M9", 204.080, 33.500], ["M9", 204.080, 37.500], ["M9", 204.080, 41.500], ["M9", 208.080, 33.500], ["M9", 208.080, 37.500], ["M9", 208.080, 41.500], ["M9", 212.080, 33.500], ["M9", 212.080, 37.500], ["M9", 212.080, 41.500], ["M9", 204.080, 83.500], ["M9", 204.080, 87.500], ["M9", 204.080, 91.500], ["M9", 208.080, 83.500], ["M9", 208.080, 87.500], ["M9", 208.080, 91.500], ["M9", 212.080, 83.500], ["M9", 212.080, 87.500], ["M9", 212.080, 91.500], ["M9", 204.080, 133.500], ["M9", 204.080, 137.500], ["M9", 204.080, 141.500], ["M9", 208.080, 133.500], ["M9", 208.080, 137.500], ["M9", 208.080, 141.500], ["M9", 212.080, 133.500], ["M9", 212.080, 137.500], ["M9", 212.080, 141.500], ["M9", 204.080, 183.500], ["M9", 204.080, 187.500], ["M9", 204.080, 191.500], ["M9", 208.080, 183.500], ["M9", 208.080, 187.500], ["M9", 208.080, 191.500], ["M9", 212.080, 183.500], ["M9", 212.080, 187.500], ["M9", 212.080, 191.500], ["M9", 204.080, 233.500], ["M9", 204.080, 237.500], ["M9", 204.080, 241.500], ["M9", 208.080, 233.500], ["M9", 208.080, 237.500], ["M9", 208.080, 241.500], ["M9", 212.080, 233.500], ["M9", 212.080, 237.500], ["M9", 212.080, 241.500], ["M9", 204.080, 283.500], ["M9", 204.080, 287.500], ["M9", 204.080, 291.500], ["M9", 208.080, 283.500], ["M9", 208.080, 287.500], ["M9", 208.080, 291.500], ["M9", 212.080, 283.500], ["M9", 212.080, 287.500], ["M9", 212.080, 291.500], ["M9", 204.080, 333.500], ["M9", 204.080, 337.500], ["M9", 204.080, 341.500], ["M9", 208.080, 333.500], ["M9", 208.080, 337.500], ["M9", 208.080, 341.500], ["M9", 212.080, 333.500], ["M9", 212.080, 337.500], ["M9", 212.080, 341.500], ["M9", 154.080, 33.500], ["M9", 154.080, 37.500], ["M9", 154.080, 41.500], ["M9", 158.080, 33.500], ["M9", 158.080, 37.500], ["M9", 158.080, 41.500], ["M9", 162.080, 33.500], ["M9", 162.080, 37.500], ["M9", 162.080, 41.500], ["M9", 154.080, 83.500], ["M9", 154.080, 87.500], ["M9", 154.080, 91.500], ["M9", 158.080, 83.500], ["M9", 158.080, 87.500], ["M9", 158.080, 91.500], ["M9", 162.080, 83.500], ["M9", 162.080, 87.500], ["M9", 162.080, 91.500], ["M9", 154.080, 133.500], ["M9", 154.080, 137.500], ["M9", 154.080, 141.500], ["M9", 158.080, 133.500], ["M9", 158.080, 137.500], ["M9", 158.080, 141.500], ["M9", 162.080, 133.500], ["M9", 162.080, 137.500], ["M9", 162.080, 141.500], ["M9", 154.080, 183.500], ["M9", 154.080, 187.500], ["M9", 154.080, 191.500], ["M9", 158.080, 183.500], ["M9", 158.080, 187.500], ["M9", 158.080, 191.500], ["M9", 162.080, 183.500], ["M9", 162.080, 187.500], ["M9", 162.080, 191.500], ["M9", 154.080, 233.500], ["M9", 154.080, 237.500], ["M9", 154.080, 241.500], ["M9", 158.080, 233.500], ["M9", 158.080, 237.500], ["M9", 158.080, 241.500], ["M9", 162.080, 233.500], ["M9", 162.080, 237.500], ["M9", 162.080, 241.500], ["M9", 154.080, 283.500], ["M9", 154.080, 287.500], ["M9", 154.080, 291.500], ["M9", 158.080, 283.500], ["M9", 158.080, 287.500], ["M9", 158.080, 291.500], ["M9", 162.080, 283.500], ["M9", 162.080, 287.500], ["M9", 162.080, 291.500], ["M9", 154.080, 333.500], ["M9", 154.080, 337.500], ["M9", 154.080, 341.500], ["M9", 158.080, 333.500], ["M9", 158.080, 337.500], ["M9", 158.080, 341.500], ["M9", 162.080, 333.500], ["M9", 162.080, 337.500], ["M9", 162.080, 341.500], ["M9", 104.080, 33.500], ["M9", 104.080, 37.500], ["M9", 104.080, 41.500], ["M9", 108.080, 33.500], ["M9", 108.080, 37.500], ["M9", 108.080, 41.500], ["M9", 112.080, 33.500], ["M9", 112.080, 37.500], ["M9", 112.080, 41.500], ["M9", 104.080, 83.500], ["M9", 104.080, 87.500], ["M9", 104.080, 91.500], ["M9", 108.080, 83.500], ["M9", 108.080, 87.500], ["M9", 108.080, 91.500], ["M9", 112.080, 83.500], ["M9", 112.080, 87.500], ["M9", 112.080, 91.500], ["M9", 104.080, 133.500], ["M9", 104.080, 137.500], ["M9", 104.080, 141.500], ["M9", 108.080, 133.500], ["M9", 108.080, 137.500], ["M9", 108.080, 141.500], ["M9", 112.080, 133.500], ["M9", 112.080, 137.500], ["M9", 112.080, 141.500], ["M9", 104.080, 183.500], ["M9", 104.080, 187.500], ["M9", 104.080, 191.500], ["M9", 108.080, 183.500], ["M9", 108.080, 187.500], ["M9", 108.080, 191.500], ["M9", 112.080, 183.500], ["M9", 112.080, 187.500], ["M9", 112.080, 191.500], ["M9", 104.080, 233.500], ["M9", 104.080, 237.500], ["M9", 104.080, 241.500], ["M9", 108.080, 233.500], ["M9", 108.080, 237.500], ["M9", 108.080, 241.500], ["M9", 112.080, 233.500], ["M9", 112.080, 237.500], ["M9", 112.080, 241.500], ["M9", 104.080, 283.500], ["M9", 104.080, 287.500], ["M9", 104.080, 291.500], ["M9", 108.080, 283.500], ["M9", 108.080, 287.500], ["M9", 108.080, 291.500], ["M9", 112.080, 283.500], ["M9", 112.080, 287.500], ["M9", 112.080, 291.500], ["M9", 104.080, 333.500], ["M9", 104.080, 337.500], ["M9", 104.080, 341.500], ["M9", 108.080, 333.500], ["M9", 108.080, 337.500], ["M9", 108.080, 341.500], ["M9", 112.080, 333.500], ["M9", 112.080, 337.500], ["M9", 112.080, 341.500], ["M9", 54.080, 33.500], ["M9", 54.080, 37.500], ["M9", 54.080, 41.500], ["M9", 58.080, 33.500], ["M9", 58.080, 37.500], ["M9", 58.080, 41.500], ["M9", 62.080, 33.500], ["M9", 62.080, 37.500], ["M9", 62.080, 41.500], ["M9", 54.080, 83.500], ["M9", 54.080, 87.500], ["M9", 54.080, 91.500], ["M9", 58.080, 83.500], ["M9", 58.080, 87.500], ["M9", 58.080, 91.500], ["M9", 62.080, 83.500], ["M9", 62.080, 87.500], ["M9", 62.080, 91.500], ["M9", 54.080, 133.500], ["M9", 54.080, 137.500], ["M9", 54.080, 141.500], ["M9", 58.080, 133.500], ["M9", 58.080, 137.500], ["M9", 58.080, 141.500], ["M9", 62.080, 133.500], ["M9", 62.080, 137.500], ["M9", 62.080, 141.500], ["M9", 54.080, 183.500], ["M9", 54.080, 187.500], ["M9", 54.080, 191.500], ["M9", 58.080, 183.500], ["M9", 58.080, 187.500], ["M9", 58.080, 191.500], ["M9", 62.080, 183.500], ["M9", 62.080, 187.500], ["M9", 62.080, 191.500], ["M9", 54.080, 233.500], ["M9", 54.080, 237.500], ["M9", 54.080, 241.500], ["M9", 58.080, 233.500], ["M9", 58.080, 237.500], ["M9", 58.080, 241.500], ["M9", 62.080, 233.500], ["M9", 62.080, 237.500], ["M9", 62.080, 241.500], ["M9", 54.080, 283.500], ["M9", 54.080, 287.500], ["M9", 54.080, 291.500], ["M9", 58.080, 283.500], ["M9", 58.080, 287.500], ["M9", 58.080, 291.500], ["M9", 62.080, 283.500], ["M9", 62.080, 287.500], ["M9", 62.080, 291.500], ["M9", 54.080, 333.500], ["M9", 54.080, 337.500], ["M9", 54.080, 341.500], ["M9", 58.080, 333.500], ["M9", 58.080, 337.500], ["M9", 58.080, 341.500], ["M9", 62.080, 333.500], ["M9", 62.080, 337.500], ["M9", 62.080, 341.500], ["M9", 4.080, 33.500], ["M9", 4.080, 37.500], ["M9", 4.080, 41.500], ["M9", 8.080, 33.500], ["M9", 8.080, 37.500], ["M9", 8.080, 41.500], ["M9", 12.080, 33.500], ["M9", 12.080, 37.500], ["M9", 12.080, 41.500], ["M9", 4.080, 83.500], ["M9", 4.080, 87.500], ["M9", 4.080, 91.500], ["M9", 8.080, 83.500], ["M9", 8.080, 87.500], ["M9", 8.080, 91.500], ["M9", 12.080, 83.500], ["M9", 12.080, 87.500], ["M9", 12.080, 91.500], ["M9", 4.080, 133.500], ["M9", 4.080, 137.500], ["M9", 4.080, 141.500], ["M9", 8.080, 133.500], ["M9", 8.080, 137.500], ["M9", 8.080, 141.500], ["M9", 12.080, 133.500], ["M9", 12.080, 137.500], ["M9", 12.080, 141.500], ["M9", 4.080, 183.500], ["M9", 4.080, 187.500], ["M9", 4.080, 191.500], ["M9", 8.080, 183.500], ["M9", 8.080, 187.500], ["M9", 8.080, 191.500], ["M9", 12.080, 183.500], ["M9", 12.080, 187.500], ["M9", 12.080, 191.500], ["M9", 4.080, 233.500], ["M9", 4.080, 237.500], ["M9", 4.080, 241.500], ["M9", 8.080, 233.500], ["M9", 8.080, 237.500], ["M9", 8.080, 241.500], ["M9", 12.080, 233.500], ["M9", 12.080, 237.500], ["M9", 12.080, 241.500], ["M9", 4.080, 283.500], ["M9", 4.080, 287.500], ["M9", 4.080, 291.500], ["M9", 8.080, 283.500], ["M9", 8.080, 287.500], ["M9", 8.080, 291.500], ["M9", 12.080, 283.500], ["M9", 12.080, 287.500], ["M9", 12.080, 291.500], ["M9", 4.080, 333.500], ["M9", 4.080, 337.500], ["M9", 4.080, 341.500], ["M9", 8.080, 333.500], ["M9", 8.080, 337.500], ["M9", 8.080, 341.500], ["M9", 12.080, 333.500], ["M9", 12.080, 337.500], ["M9", 12.080, 341.500]]
