# Bump pads of kvc_slice as feed points on M9, written by the power grid stage
[power]
sources.VDD = [
    ["M9", 26.722, 19.355],
    ["M9", 26.722, 21.355],
    ["M9", 26.722, 23.355],
    ["M9", 26.722, 25.355],
    ["M9", 26.722, 27.355],
    ["M9", 26.722, 29.355],
    ["M9", 26.722, 31.355],
    ["M9", 26.722, 33.355],
    ["M9", 26.722, 35.355],
    ["M9", 21.722, 19.355],
    ["M9", 21.722, 21.355],
    ["M9", 21.722, 23.355],
    ["M9", 21.722, 25.355],
    ["M9", 21.722, 27.355],
    ["M9", 21.722, 29.355],
    ["M9", 21.722, 31.355],
    ["M9", 21.722, 33.355],
    ["M9", 21.722, 35.355],
    ["M9", 16.722, 19.355],
    ["M9", 16.722, 21.355],
    ["M9", 16.722, 23.355],
    ["M9", 16.722, 25.355],
    ["M9", 16.722, 27.355],
    ["M9", 16.722, 29.355],
    ["M9", 16.722, 31.355],
    ["M9", 16.722, 33.355],
    ["M9", 16.722, 35.355],
    ["M9", 126.722, 19.355],
    ["M9", 126.722, 21.355],
    ["M9", 126.722, 23.355],
    ["M9", 126.722, 25.355],
    ["M9", 126.722, 27.355],
    ["M9", 126.722, 29.355],
    ["M9", 126.722, 31.355],
    ["M9", 126.722, 33.355],
    ["M9", 126.722, 35.355],
    ["M9", 121.722, 19.355],
    ["M9", 121.722, 21.355],
    ["M9", 121.722, 23.355],
    ["M9", 121.722, 25.355],
    ["M9", 121.722, 27.355],
    ["M9", 121.722, 29.355],
    ["M9", 121.722, 31.355],
    ["M9", 121.722, 33.355],
    ["M9", 121.722, 35.355],
    ["M9", 116.722, 19.355],
    ["M9", 116.722, 21.355],
    ["M9", 116.722, 23.355],
    ["M9", 116.722, 25.355],
    ["M9", 116.722, 27.355],
    ["M9", 116.722, 29.355],
    ["M9", 116.722, 31.355],
    ["M9", 116.722, 33.355],
    ["M9", 116.722, 35.355],
    ["M9", 226.722, 19.355],
    ["M9", 226.722, 21.355],
    ["M9", 226.722, 23.355],
    ["M9", 226.722, 25.355],
    ["M9", 226.722, 27.355],
    ["M9", 226.722, 29.355],
    ["M9", 226.722, 31.355],
    ["M9", 226.722, 33.355],
    ["M9", 226.722, 35.355],
    ["M9", 221.722, 19.355],
    ["M9", 221.722, 21.355],
    ["M9", 221.722, 23.355],
    ["M9", 221.722, 25.355],
    ["M9", 221.722, 27.355],
    ["M9", 221.722, 29.355],
    ["M9", 221.722, 31.355],
    ["M9", 221.722, 33.355],
    ["M9", 221.722, 35.355],
    ["M9", 216.722, 19.355],
    ["M9", 216.722, 21.355],
    ["M9", 216.722, 23.355],
    ["M9", 216.722, 25.355],
    ["M9", 216.722, 27.355],
    ["M9", 216.722, 29.355],
    ["M9", 216.722, 31.355],
    ["M9", 216.722, 33.355],
    ["M9", 216.722, 35.355],
    ["M9", 76.722, 69.355],
    ["M9", 76.722, 71.355],
    ["M9", 76.722, 73.355],
    ["M9", 76.722, 75.355],
    ["M9", 76.722, 77.355],
    ["M9", 76.722, 79.355],
    ["M9", 76.722, 81.355],
    ["M9", 76.722, 83.355],
    ["M9", 76.722, 85.355],
    ["M9", 71.722, 69.355],
    ["M9", 71.722, 71.355],
    ["M9", 71.722, 73.355],
    ["M9", 71.722, 75.355],
    ["M9", 71.722, 77.355],
    ["M9", 71.722, 79.355],
    ["M9", 71.722, 81.355],
    ["M9", 71.722, 83.355],
    ["M9", 71.722, 85.355],
    ["M9", 66.722, 69.355],
    ["M9", 66.722, 71.355],
    ["M9", 66.722, 73.355],
    ["M9", 66.722, 75.355],
    ["M9", 66.722, 77.355],
    ["M9", 66.722, 79.355],
    ["M9", 66.722, 81.355],
    ["M9", 66.722, 83.355],
    ["M9", 66.722, 85.355],
    ["M9", 176.722, 69.355],
    ["M9", 176.722, 71.355],
    ["M9", 176.722, 73.355],
    ["M9", 176.722, 75.355],
    ["M9", 176.722, 77.355],
    ["M9", 176.722, 79.355],
    ["M9", 176.722, 81.355],
    ["M9", 176.722, 83.355],
    ["M9", 176.722, 85.355],
    ["M9", 171.722, 69.355],
    ["M9", 171.722, 71.355],
    ["M9", 171.722, 73.355],
    ["M9", 171.722, 75.355],
    ["M9", 171.722, 77.355],
    ["M9", 171.722, 79.355],
    ["M9", 171.722, 81.355],
    ["M9", 171.722, 83.355],
    ["M9", 171.722, 85.355],
    ["M9", 166.722, 69.355],
    ["M9", 166.722, 71.355],
    ["M9", 166.722, 73.355],
    ["M9", 166.722, 75.355],
    ["M9", 166.722, 77.355],
    ["M9", 166.722, 79.355],
    ["M9", 166.722, 81.355],
    ["M9", 166.722, 83.355],
    ["M9", 166.722, 85.355],
    ["M9", 26.722, 119.355],
    ["M9", 26.722, 121.355],
    ["M9", 26.722, 123.355],
    ["M9", 26.722, 125.355],
    ["M9", 26.722, 127.355],
    ["M9", 26.722, 129.355],
    ["M9", 26.722, 131.355],
    ["M9", 26.722, 133.355],
    ["M9", 26.722, 135.355],
    ["M9", 21.722, 119.355],
    ["M9", 21.722, 121.355],
    ["M9", 21.722, 123.355],
    ["M9", 21.722, 125.355],
    ["M9", 21.722, 127.355],
    ["M9", 21.722, 129.355],
    ["M9", 21.722, 131.355],
    ["M9", 21.722, 133.355],
    ["M9", 21.722, 135.355],
    ["M9", 16.722, 119.355],
    ["M9", 16.722, 121.355],
    ["M9", 16.722, 123.355],
    ["M9", 16.722, 125.355],
    ["M9", 16.722, 127.355],
    ["M9", 16.722, 129.355],
    ["M9", 16.722, 131.355],
    ["M9", 16.722, 133.355],
    ["M9", 16.722, 135.355],
    ["M9", 126.722, 119.355],
    ["M9", 126.722, 121.355],
    ["M9", 126.722, 123.355],
    ["M9", 126.722, 125.355],
    ["M9", 126.722, 127.355],
    ["M9", 126.722, 129.355],
    ["M9", 126.722, 131.355],
    ["M9", 126.722, 133.355],
    ["M9", 126.722, 135.355],
    ["M9", 121.722, 119.355],
    ["M9", 121.722, 121.355],
    ["M9", 121.722, 123.355],
    ["M9", 121.722, 125.355],
    ["M9", 121.722, 127.355],
    ["M9", 121.722, 129.355],
    ["M9", 121.722, 131.355],
    ["M9", 121.722, 133.355],
    ["M9", 121.722, 135.355],
    ["M9", 116.722, 119.355],
    ["M9", 116.722, 121.355],
    ["M9", 116.722, 123.355],
    ["M9", 116.722, 125.355],
    ["M9", 116.722, 127.355],
    ["M9", 116.722, 129.355],
    ["M9", 116.722, 131.355],
    ["M9", 116.722, 133.355],
    ["M9", 116.722, 135.355],
    ["M9", 226.722, 119.355],
    ["M9", 226.722, 121.355],
    ["M9", 226.722, 123.355],
    ["M9", 226.722, 125.355],
    ["M9", 226.722, 127.355],
    ["M9", 226.722, 129.355],
    ["M9", 226.722, 131.355],
    ["M9", 226.722, 133.355],
    ["M9", 226.722, 135.355],
    ["M9", 221.722, 119.355],
    ["M9", 221.722, 121.355],
    ["M9", 221.722, 123.355],
    ["M9", 221.722, 125.355],
    ["M9", 221.722, 127.355],
    ["M9", 221.722, 129.355],
    ["M9", 221.722, 131.355],
    ["M9", 221.722, 133.355],
    ["M9", 221.722, 135.355],
    ["M9", 216.722, 119.355],
    ["M9", 216.722, 121.355],
    ["M9", 216.722, 123.355],
    ["M9", 216.722, 125.355],
    ["M9", 216.722, 127.355],
    ["M9", 216.722, 129.355],
    ["M9", 216.722, 131.355],
    ["M9", 216.722, 133.355],
    ["M9", 216.722, 135.355]
]
sources.VSS = [
    ["M9", 79.222, 19.355],
    ["M9", 79.222, 21.355],
    ["M9", 79.222, 23.355],
    ["M9", 79.222, 25.355],
    ["M9", 79.222, 27.355],
    ["M9", 79.222, 29.355],
    ["M9", 79.222, 31.355],
    ["M9", 79.222, 33.355],
    ["M9", 79.222, 35.355],
    ["M9", 74.222, 19.355],
    ["M9", 74.222, 21.355],
    ["M9", 74.222, 23.355],
    ["M9", 74.222, 25.355],
    ["M9", 74.222, 27.355],
    ["M9", 74.222, 29.355],
    ["M9", 74.222, 31.355],
    ["M9", 74.222, 33.355],
    ["M9", 74.222, 35.355],
    ["M9", 69.222, 19.355],
    ["M9", 69.222, 21.355],
    ["M9", 69.222, 23.355],
    ["M9", 69.222, 25.355],
    ["M9", 69.222, 27.355],
    ["M9", 69.222, 29.355],
    ["M9", 69.222, 31.355],
    ["M9", 69.222, 33.355],
    ["M9", 69.222, 35.355],
    ["M9", 179.222, 19.355],
    ["M9", 179.222, 21.355],
    ["M9", 179.222, 23.355],
    ["M9", 179.222, 25.355],
    ["M9", 179.222, 27.355],
    ["M9", 179.222, 29.355],
    ["M9", 179.222, 31.355],
    ["M9", 179.222, 33.355],
    ["M9", 179.222, 35.355],
    ["M9", 174.222, 19.355],
    ["M9", 174.222, 21.355],
    ["M9", 174.222, 23.355],
    ["M9", 174.222, 25.355],
    ["M9", 174.222, 27.355],
    ["M9", 174.222, 29.355],
    ["M9", 174.222, 31.355],
    ["M9", 174.222, 33.355],
    ["M9", 174.222, 35.355],
    ["M9", 169.222, 19.355],
    ["M9", 169.222, 21.355],
    ["M9", 169.222, 23.355],
    ["M9", 169.222, 25.355],
    ["M9", 169.222, 27.355],
    ["M9", 169.222, 29.355],
    ["M9", 169.222, 31.355],
    ["M9", 169.222, 33.355],
    ["M9", 169.222, 35.355],
    ["M9", 29.222, 69.355],
    ["M9", 29.222, 71.355],
    ["M9", 29.222, 73.355],
    ["M9", 29.222, 75.355],
    ["M9", 29.222, 77.355],
    ["M9", 29.222, 79.355],
    ["M9", 29.222, 81.355],
    ["M9", 29.222, 83.355],
    ["M9", 29.222, 85.355],
    ["M9", 24.222, 69.355],
    ["M9", 24.222, 71.355],
    ["M9", 24.222, 73.355],
    ["M9", 24.222, 75.355],
    ["M9", 24.222, 77.355],
    ["M9", 24.222, 79.355],
    ["M9", 24.222, 81.355],
    ["M9", 24.222, 83.355],
    ["M9", 24.222, 85.355],
    ["M9", 19.222, 69.355],
    ["M9", 19.222, 71.355],
    ["M9", 19.222, 73.355],
    ["M9", 19.222, 75.355],
    ["M9", 19.222, 77.355],
    ["M9", 19.222, 79.355],
    ["M9", 19.222, 81.355],
    ["M9", 19.222, 83.355],
    ["M9", 19.222, 85.355],
    ["M9", 129.222, 69.355],
    ["M9", 129.222, 71.355],
    ["M9", 129.222, 73.355],
    ["M9", 129.222, 75.355],
    ["M9", 129.222, 77.355],
    ["M9", 129.222, 79.355],
    ["M9", 129.222, 81.355],
    ["M9", 129.222, 83.355],
    ["M9", 129.222, 85.355],
    ["M9", 124.222, 69.355],
    ["M9", 124.222, 71.355],
    ["M9", 124.222, 73.355],
    ["M9", 124.222, 75.355],
    ["M9", 124.222, 77.355],
    ["M9", 124.222, 79.355],
    ["M9", 124.222, 81.355],
    ["M9", 124.222, 83.355],
    ["M9", 124.222, 85.355],
    ["M9", 119.222, 69.355],
    ["M9", 119.222, 71.355],
    ["M9", 119.222, 73.355],
    ["M9", 119.222, 75.355],
    ["M9", 119.222, 77.355],
    ["M9", 119.222, 79.355],
    ["M9", 119.222, 81.355],
    ["M9", 119.222, 83.355],
    ["M9", 119.222, 85.355],
    ["M9", 229.222, 69.355],
    ["M9", 229.222, 71.355],
    ["M9", 229.222, 73.355],
    ["M9", 229.222, 75.355],
    ["M9", 229.222, 77.355],
    ["M9", 229.222, 79.355],
    ["M9", 229.222, 81.355],
    ["M9", 229.222, 83.355],
    ["M9", 229.222, 85.355],
    ["M9", 224.222, 69.355],
    ["M9", 224.222, 71.355],
    ["M9", 224.222, 73.355],
    ["M9", 224.222, 75.355],
    ["M9", 224.222, 77.355],
    ["M9", 224.222, 79.355],
    ["M9", 224.222, 81.355],
    ["M9", 224.222, 83.355],
    ["M9", 224.222, 85.355],
    ["M9", 219.222, 69.355],
    ["M9", 219.222, 71.355],
    ["M9", 219.222, 73.355],
    ["M9", 219.222, 75.355],
    ["M9", 219.222, 77.355],
    ["M9", 219.222, 79.355],
    ["M9", 219.222, 81.355],
    ["M9", 219.222, 83.355],
    ["M9", 219.222, 85.355],
    ["M9", 79.222, 119.355],
    ["M9", 79.222, 121.355],
    ["M9", 79.222, 123.355],
    ["M9", 79.222, 125.355],
    ["M9", 79.222, 127.355],
    ["M9", 79.222, 129.355],
    ["M9", 79.222, 131.355],
    ["M9", 79.222, 133.355],
    ["M9", 79.222, 135.355],
    ["M9", 74.222, 119.355],
    ["M9", 74.222, 121.355],
    ["M9", 74.222, 123.355],
    ["M9", 74.222, 125.355],
    ["M9", 74.222, 127.355],
    ["M9", 74.222, 129.355],
    ["M9", 74.222, 131.355],
    ["M9", 74.222, 133.355],
    ["M9", 74.222, 135.355],
    ["M9", 69.222, 119.355],
    ["M9", 69.222, 121.355],
    ["M9", 69.222, 123.355],
    ["M9", 69.222, 125.355],
    ["M9", 69.222, 127.355],
    ["M9", 69.222, 129.355],
    ["M9", 69.222, 131.355],
    ["M9", 69.222, 133.355],
    ["M9", 69.222, 135.355],
    ["M9", 179.222, 119.355],
    ["M9", 179.222, 121.355],
    ["M9", 179.222, 123.355],
    ["M9", 179.222, 125.355],
    ["M9", 179.222, 127.355],
    ["M9", 179.222, 129.355],
    ["M9", 179.222, 131.355],
    ["M9", 179.222, 133.355],
    ["M9", 179.222, 135.355],
    ["M9", 174.222, 119.355],
    ["M9", 174.222, 121.355],
    ["M9", 174.222, 123.355],
    ["M9", 174.222, 125.355],
    ["M9", 174.222, 127.355],
    ["M9", 174.222, 129.355],
    ["M9", 174.222, 131.355],
    ["M9", 174.222, 133.355],
    ["M9", 174.222, 135.355],
    ["M9", 169.222, 119.355],
    ["M9", 169.222, 121.355],
    ["M9", 169.222, 123.355],
    ["M9", 169.222, 125.355],
    ["M9", 169.222, 127.355],
    ["M9", 169.222, 129.355],
    ["M9", 169.222, 131.355],
    ["M9", 169.222, 133.355],
    ["M9", 169.222, 135.355]
]
