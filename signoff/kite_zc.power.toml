# IR feed points of kite_zc, from its floorplan by flow/power_sources.py (generated; do not edit)
[power]
sources.VDD = [["M7", 3.348, 25.000], ["M7", 3.348, 65.000], ["M7", 3.348, 105.000], ["M7", 3.348, 145.000], ["M7", 3.348, 185.000], ["M7", 3.348, 225.000], ["M7", 3.348, 265.000], ["M7", 14.148, 25.000], ["M7", 14.148, 65.000], ["M7", 14.148, 105.000], ["M7", 14.148, 145.000], ["M7", 14.148, 185.000], ["M7", 14.148, 225.000], ["M7", 14.148, 265.000], ["M7", 24.948, 25.000], ["M7", 24.948, 65.000], ["M7", 24.948, 105.000], ["M7", 24.948, 145.000], ["M7", 24.948, 185.000], ["M7", 24.948, 225.000], ["M7", 24.948, 265.000], ["M7", 35.748, 25.000], ["M7", 35.748, 65.000], ["M7", 35.748, 105.000], ["M7", 35.748, 145.000], ["M7", 35.748, 185.000], ["M7", 35.748, 225.000], ["M7", 35.748, 265.000], ["M7", 46.548, 25.000], ["M7", 46.548, 65.000], ["M7", 46.548, 105.000], ["M7", 46.548, 145.000], ["M7", 46.548, 185.000], ["M7", 46.548, 225.000], ["M7", 46.548, 265.000], ["M7", 57.348, 25.000], ["M7", 57.348, 65.000], ["M7", 57.348, 105.000], ["M7", 57.348, 145.000], ["M7", 57.348, 185.000], ["M7", 57.348, 225.000], ["M7", 57.348, 265.000], ["M7", 68.148, 25.000], ["M7", 68.148, 65.000], ["M7", 68.148, 105.000], ["M7", 68.148, 145.000], ["M7", 68.148, 185.000], ["M7", 68.148, 225.000], ["M7", 68.148, 265.000], ["M7", 78.948, 25.000], ["M7", 78.948, 65.000], ["M7", 78.948, 105.000], ["M7", 78.948, 145.000], ["M7", 78.948, 185.000], ["M7", 78.948, 225.000], ["M7", 78.948, 265.000], ["M7", 89.748, 25.000], ["M7", 89.748, 65.000], ["M7", 89.748, 105.000], ["M7", 89.748, 145.000], ["M7", 89.748, 185.000], ["M7", 89.748, 225.000], ["M7", 89.748, 265.000], ["M7", 100.548, 25.000], ["M7", 100.548, 65.000], ["M7", 100.548, 105.000], ["M7", 100.548, 145.000], ["M7", 100.548, 185.000], ["M7", 100.548, 225.000], ["M7", 100.548, 265.000], ["M7", 111.348, 25.000], ["M7", 111.348, 65.000], ["M7", 111.348, 105.000], ["M7", 111.348, 145.000], ["M7", 111.348, 185.000], ["M7", 111.348, 225.000], ["M7", 111.348, 265.000], ["M7", 122.148, 25.000], ["M7", 122.148, 65.000], ["M7", 122.148, 105.000], ["M7", 122.148, 145.000], ["M7", 122.148, 185.000], ["M7", 122.148, 225.000], ["M7", 122.148, 265.000], ["M7", 132.948, 25.000], ["M7", 132.948, 65.000], ["M7", 132.948, 105.000], ["M7", 132.948, 145.000], ["M7", 132.948, 185.000], ["M7", 132.948, 225.000], ["M7", 132.948, 265.000], ["M7", 143.748, 25.000], ["M7", 143.748, 65.000], ["M7", 143.748, 105.000], ["M7", 143.748, 145.000], ["M7", 143.748, 185.000], ["M7", 143.748, 225.000], ["M7", 143.748, 265.000], ["M7", 154.548, 25.000], ["M7", 154.548, 65.000], ["M7", 154.548, 105.000], ["M7", 154.548, 145.000], ["M7", 154.548, 185.000], ["M7", 154.548, 225.000], ["M7", 154.548, 265.000], ["M7", 165.348, 25.000], ["M7", 165.348, 65.000], ["M7", 165.348, 105.000], ["M7", 165.348, 145.000], ["M7", 165.348, 185.000], ["M7", 165.348, 225.000], ["M7", 165.348, 265.000], ["M7", 169.616, 25.000], ["M7", 169.616, 65.000], ["M7", 169.616, 145.000], ["M7", 169.616, 185.000], ["M7", 176.148, 25.000], ["M7", 176.148, 65.000], ["M7", 176.148, 105.000], ["M7", 176.148, 145.000], ["M7", 176.148, 185.000], ["M7", 176.148, 225.000], ["M7", 176.148, 265.000], ["M7", 186.948, 25.000], ["M7", 186.948, 65.000], ["M7", 186.948, 105.000], ["M7", 186.948, 145.000], ["M7", 186.948, 185.000], ["M7", 186.948, 225.000], ["M7", 186.948, 265.000], ["M7", 197.748, 25.000], ["M7", 197.748, 65.000], ["M7", 197.748, 105.000], ["M7", 197.748, 145.000], ["M7", 197.748, 185.000], ["M7", 197.748, 225.000], ["M7", 197.748, 265.000], ["M7", 208.548, 25.000], ["M7", 208.548, 65.000], ["M7", 208.548, 105.000], ["M7", 208.548, 145.000], ["M7", 208.548, 185.000], ["M7", 208.548, 225.000], ["M7", 208.548, 265.000], ["M7", 219.348, 25.000], ["M7", 219.348, 65.000], ["M7", 219.348, 105.000], ["M7", 219.348, 145.000], ["M7", 219.348, 185.000], ["M7", 219.348, 225.000], ["M7", 219.348, 265.000], ["M7", 230.148, 25.000], ["M7", 230.148, 65.000], ["M7", 230.148, 105.000], ["M7", 230.148, 145.000], ["M7", 230.148, 185.000], ["M7", 230.148, 225.000], ["M7", 230.148, 265.000], ["M7", 240.948, 25.000], ["M7", 240.948, 65.000], ["M7", 240.948, 105.000], ["M7", 240.948, 145.000], ["M7", 240.948, 185.000], ["M7", 240.948, 225.000], ["M7", 240.948, 265.000], ["M7", 251.748, 25.000], ["M7", 251.748, 65.000], ["M7", 251.748, 105.000], ["M7", 251.748, 145.000], ["M7", 251.748, 185.000], ["M7", 251.748, 225.000], ["M7", 251.748, 265.000], ["M7", 262.548, 25.000], ["M7", 262.548, 65.000], ["M7", 262.548, 105.000], ["M7", 262.548, 145.000], ["M7", 262.548, 185.000], ["M7", 262.548, 225.000], ["M7", 262.548, 265.000], ["M7", 273.348, 25.000], ["M7", 273.348, 65.000], ["M7", 273.348, 105.000], ["M7", 273.348, 145.000], ["M7", 273.348, 185.000], ["M7", 273.348, 225.000], ["M7", 273.348, 265.000], ["M7", 284.148, 25.000], ["M7", 284.148, 65.000], ["M7", 284.148, 105.000], ["M7", 284.148, 145.000], ["M7", 284.148, 185.000], ["M7", 284.148, 225.000], ["M7", 284.148, 265.000], ["M7", 294.948, 25.000], ["M7", 294.948, 65.000], ["M7", 294.948, 105.000], ["M7", 294.948, 145.000], ["M7", 294.948, 185.000], ["M7", 294.948, 225.000], ["M7", 294.948, 265.000], ["M7", 305.748, 25.000], ["M7", 305.748, 65.000], ["M7", 305.748, 105.000], ["M7", 305.748, 145.000], ["M7", 305.748, 185.000], ["M7", 305.748, 225.000], ["M7", 305.748, 265.000], ["M7", 316.548, 25.000], ["M7", 316.548, 65.000], ["M7", 316.548, 105.000], ["M7", 316.548, 145.000], ["M7", 316.548, 185.000], ["M7", 316.548, 225.000], ["M7", 316.548, 265.000], ["M7", 327.348, 25.000], ["M7", 327.348, 65.000], ["M7", 327.348, 105.000], ["M7", 327.348, 145.000], ["M7", 327.348, 185.000], ["M7", 327.348, 225.000], ["M7", 327.348, 265.000], ["M7", 338.148, 25.000], ["M7", 338.148, 65.000], ["M7", 338.148, 105.000], ["M7", 338.148, 145.000], ["M7", 338.148, 185.000], ["M7", 338.148, 225.000], ["M7", 338.148, 265.000], ["M7", 348.948, 25.000], ["M7", 348.948, 65.000], ["M7", 348.948, 105.000], ["M7", 348.948, 145.000], ["M7", 348.948, 185.000], ["M7", 348.948, 225.000], ["M7", 348.948, 265.000], ["M7", 359.748, 25.000], ["M7", 359.748, 65.000], ["M7", 359.748, 105.000], ["M7", 359.748, 145.000], ["M7", 359.748, 185.000], ["M7", 359.748, 225.000], ["M7", 359.748, 265.000], ["M7", 370.548, 25.000], ["M7", 370.548, 65.000], ["M7", 370.548, 105.000], ["M7", 370.548, 145.000], ["M7", 370.548, 185.000], ["M7", 370.548, 225.000], ["M7", 370.548, 265.000], ["M7", 381.348, 25.000], ["M7", 381.348, 65.000], ["M7", 381.348, 105.000], ["M7", 381.348, 145.000], ["M7", 381.348, 185.000], ["M7", 381.348, 225.000], ["M7", 381.348, 265.000], ["M7", 392.148, 25.000], ["M7", 392.148, 65.000], ["M7", 392.148, 105.000], ["M7", 392.148, 145.000], ["M7", 392.148, 185.000], ["M7", 392.148, 225.000], ["M7", 392.148, 265.000], ["M7", 402.948, 25.000], ["M7", 402.948, 65.000], ["M7", 402.948, 105.000], ["M7", 402.948, 145.000], ["M7", 402.948, 185.000], ["M7", 402.948, 225.000], ["M7", 402.948, 265.000], ["M7", 413.748, 25.000], ["M7", 413.748, 65.000], ["M7", 413.748, 105.000], ["M7", 413.748, 145.000], ["M7", 413.748, 185.000], ["M7", 413.748, 225.000], ["M7", 413.748, 265.000], ["M7", 424.548, 25.000], ["M7", 424.548, 65.000], ["M7", 424.548, 105.000], ["M7", 424.548, 145.000], ["M7", 424.548, 185.000], ["M7", 424.548, 225.000], ["M7", 424.548, 265.000], ["M7", 435.348, 25.000], ["M7", 435.348, 65.000], ["M7", 435.348, 105.000], ["M7", 435.348, 145.000], ["M7", 435.348, 185.000], ["M7", 435.348, 225.000], ["M7", 435.348, 265.000], ["M7", 446.148, 25.000], ["M7", 446.148, 65.000], ["M7", 446.148, 105.000], ["M7", 446.148, 145.000], ["M7", 446.148, 185.000], ["M7", 446.148, 225.000], ["M7", 446.148, 265.000]]
sources.VSS = [["M7", 8.748, 5.000], ["M7", 8.748, 45.000], ["M7", 8.748, 85.000], ["M7", 8.748, 125.000], ["M7", 8.748, 165.000], ["M7", 8.748, 205.000], ["M7", 8.748, 245.000], ["M7", 19.548, 5.000], ["M7", 19.548, 45.000], ["M7", 19.548, 85.000], ["M7", 19.548, 125.000], ["M7", 19.548, 165.000], ["M7", 19.548, 205.000], ["M7", 19.548, 245.000], ["M7", 30.348, 5.000], ["M7", 30.348, 45.000], ["M7", 30.348, 85.000], ["M7", 30.348, 125.000], ["M7", 30.348, 165.000], ["M7", 30.348, 205.000], ["M7", 30.348, 245.000], ["M7", 41.148, 5.000], ["M7", 41.148, 45.000], ["M7", 41.148, 85.000], ["M7", 41.148, 125.000], ["M7", 41.148, 165.000], ["M7", 41.148, 205.000], ["M7", 41.148, 245.000], ["M7", 51.948, 5.000], ["M7", 51.948, 45.000], ["M7", 51.948, 85.000], ["M7", 51.948, 125.000], ["M7", 51.948, 165.000], ["M7", 51.948, 205.000], ["M7", 51.948, 245.000], ["M7", 62.748, 5.000], ["M7", 62.748, 45.000], ["M7", 62.748, 85.000], ["M7", 62.748, 125.000], ["M7", 62.748, 165.000], ["M7", 62.748, 205.000], ["M7", 62.748, 245.000], ["M7", 73.548, 5.000], ["M7", 73.548, 45.000], ["M7", 73.548, 85.000], ["M7", 73.548, 125.000], ["M7", 73.548, 165.000], ["M7", 73.548, 205.000], ["M7", 73.548, 245.000], ["M7", 84.348, 5.000], ["M7", 84.348, 45.000], ["M7", 84.348, 85.000], ["M7", 84.348, 125.000], ["M7", 84.348, 165.000], ["M7", 84.348, 205.000], ["M7", 84.348, 245.000], ["M7", 95.148, 5.000], ["M7", 95.148, 45.000], ["M7", 95.148, 85.000], ["M7", 95.148, 125.000], ["M7", 95.148, 165.000], ["M7", 95.148, 205.000], ["M7", 95.148, 245.000], ["M7", 105.948, 5.000], ["M7", 105.948, 45.000], ["M7", 105.948, 85.000], ["M7", 105.948, 125.000], ["M7", 105.948, 165.000], ["M7", 105.948, 205.000], ["M7", 105.948, 245.000], ["M7", 116.748, 5.000], ["M7", 116.748, 45.000], ["M7", 116.748, 85.000], ["M7", 116.748, 125.000], ["M7", 116.748, 165.000], ["M7", 116.748, 205.000], ["M7", 116.748, 245.000], ["M7", 127.548, 5.000], ["M7", 127.548, 45.000], ["M7", 127.548, 85.000], ["M7", 127.548, 125.000], ["M7", 127.548, 165.000], ["M7", 127.548, 205.000], ["M7", 127.548, 245.000], ["M7", 138.348, 5.000], ["M7", 138.348, 45.000], ["M7", 138.348, 85.000], ["M7", 138.348, 125.000], ["M7", 138.348, 165.000], ["M7", 138.348, 205.000], ["M7", 138.348, 245.000], ["M7", 149.148, 5.000], ["M7", 149.148, 45.000], ["M7", 149.148, 85.000], ["M7", 149.148, 125.000], ["M7", 149.148, 165.000], ["M7", 149.148, 205.000], ["M7", 149.148, 245.000], ["M7", 159.948, 5.000], ["M7", 159.948, 45.000], ["M7", 159.948, 85.000], ["M7", 159.948, 125.000], ["M7", 159.948, 165.000], ["M7", 159.948, 205.000], ["M7", 159.948, 245.000], ["M7", 170.748, 5.000], ["M7", 170.748, 45.000], ["M7", 170.748, 85.000], ["M7", 170.748, 125.000], ["M7", 170.748, 165.000], ["M7", 170.748, 205.000], ["M7", 170.748, 245.000], ["M7", 181.548, 5.000], ["M7", 181.548, 45.000], ["M7", 181.548, 85.000], ["M7", 181.548, 125.000], ["M7", 181.548, 165.000], ["M7", 181.548, 205.000], ["M7", 181.548, 245.000], ["M7", 192.348, 5.000], ["M7", 192.348, 45.000], ["M7", 192.348, 85.000], ["M7", 192.348, 125.000], ["M7", 192.348, 165.000], ["M7", 192.348, 205.000], ["M7", 192.348, 245.000], ["M7", 203.148, 5.000], ["M7", 203.148, 45.000], ["M7", 203.148, 85.000], ["M7", 203.148, 125.000], ["M7", 203.148, 165.000], ["M7", 203.148, 205.000], ["M7", 203.148, 245.000], ["M7", 213.948, 5.000], ["M7", 213.948, 45.000], ["M7", 213.948, 85.000], ["M7", 213.948, 125.000], ["M7", 213.948, 165.000], ["M7", 213.948, 205.000], ["M7", 213.948, 245.000], ["M7", 224.748, 5.000], ["M7", 224.748, 45.000], ["M7", 224.748, 85.000], ["M7", 224.748, 125.000], ["M7", 224.748, 165.000], ["M7", 224.748, 205.000], ["M7", 224.748, 245.000], ["M7", 235.548, 5.000], ["M7", 235.548, 45.000], ["M7", 235.548, 85.000], ["M7", 235.548, 125.000], ["M7", 235.548, 165.000], ["M7", 235.548, 205.000], ["M7", 235.548, 245.000], ["M7", 246.348, 5.000], ["M7", 246.348, 45.000], ["M7", 246.348, 85.000], ["M7", 246.348, 125.000], ["M7", 246.348, 165.000], ["M7", 246.348, 205.000], ["M7", 246.348, 245.000], ["M7", 257.148, 5.000], ["M7", 257.148, 45.000], ["M7", 257.148, 85.000], ["M7", 257.148, 125.000], ["M7", 257.148, 165.000], ["M7", 257.148, 205.000], ["M7", 257.148, 245.000], ["M7", 267.948, 5.000], ["M7", 267.948, 45.000], ["M7", 267.948, 85.000], ["M7", 267.948, 125.000], ["M7", 267.948, 165.000], ["M7", 267.948, 205.000], ["M7", 267.948, 245.000], ["M7", 278.748, 5.000], ["M7", 278.748, 45.000], ["M7", 278.748, 85.000], ["M7", 278.748, 125.000], ["M7", 278.748, 165.000], ["M7", 278.748, 205.000], ["M7", 278.748, 245.000], ["M7", 289.548, 5.000], ["M7", 289.548, 45.000], ["M7", 289.548, 85.000], ["M7", 289.548, 125.000], ["M7", 289.548, 165.000], ["M7", 289.548, 205.000], ["M7", 289.548, 245.000], ["M7", 300.348, 5.000], ["M7", 300.348, 45.000], ["M7", 300.348, 85.000], ["M7", 300.348, 125.000], ["M7", 300.348, 165.000], ["M7", 300.348, 205.000], ["M7", 300.348, 245.000], ["M7", 311.148, 5.000], ["M7", 311.148, 45.000], ["M7", 311.148, 85.000], ["M7", 311.148, 125.000], ["M7", 311.148, 165.000], ["M7", 311.148, 205.000], ["M7", 311.148, 245.000], ["M7", 321.948, 5.000], ["M7", 321.948, 45.000], ["M7", 321.948, 85.000], ["M7", 321.948, 125.000], ["M7", 321.948, 165.000], ["M7", 321.948, 205.000], ["M7", 321.948, 245.000], ["M7", 332.748, 5.000], ["M7", 332.748, 45.000], ["M7", 332.748, 85.000], ["M7", 332.748, 125.000], ["M7", 332.748, 165.000], ["M7", 332.748, 205.000], ["M7", 332.748, 245.000], ["M7", 343.548, 5.000], ["M7", 343.548, 45.000], ["M7", 343.548, 85.000], ["M7", 343.548, 125.000], ["M7", 343.548, 165.000], ["M7", 343.548, 205.000], ["M7", 343.548, 245.000], ["M7", 354.348, 5.000], ["M7", 354.348, 45.000], ["M7", 354.348, 85.000], ["M7", 354.348, 125.000], ["M7", 354.348, 165.000], ["M7", 354.348, 205.000], ["M7", 354.348, 245.000], ["M7", 365.148, 5.000], ["M7", 365.148, 45.000], ["M7", 365.148, 85.000], ["M7", 365.148, 125.000], ["M7", 365.148, 165.000], ["M7", 365.148, 205.000], ["M7", 365.148, 245.000], ["M7", 375.948, 5.000], ["M7", 375.948, 45.000], ["M7", 375.948, 85.000], ["M7", 375.948, 125.000], ["M7", 375.948, 165.000], ["M7", 375.948, 205.000], ["M7", 375.948, 245.000], ["M7", 386.748, 5.000], ["M7", 386.748, 45.000], ["M7", 386.748, 85.000], ["M7", 386.748, 125.000], ["M7", 386.748, 165.000], ["M7", 386.748, 205.000], ["M7", 386.748, 245.000], ["M7", 397.548, 5.000], ["M7", 397.548, 45.000], ["M7", 397.548, 85.000], ["M7", 397.548, 125.000], ["M7", 397.548, 165.000], ["M7", 397.548, 205.000], ["M7", 397.548, 245.000], ["M7", 408.348, 5.000], ["M7", 408.348, 45.000], ["M7", 408.348, 85.000], ["M7", 408.348, 125.000], ["M7", 408.348, 165.000], ["M7", 408.348, 205.000], ["M7", 408.348, 245.000], ["M7", 419.148, 5.000], ["M7", 419.148, 45.000], ["M7", 419.148, 85.000], ["M7", 419.148, 125.000], ["M7", 419.148, 165.000], ["M7", 419.148, 205.000], ["M7", 419.148, 245.000], ["M7", 429.948, 5.000], ["M7", 429.948, 45.000], ["M7", 429.948, 85.000], ["M7", 429.948, 125.000], ["M7", 429.948, 165.000], ["M7", 429.948, 205.000], ["M7", 429.948, 245.000], ["M7", 440.748, 5.000], ["M7", 440.748, 45.000], ["M7", 440.748, 85.000], ["M7", 440.748, 125.000], ["M7", 440.748, 165.000], ["M7", 440.748, 205.000], ["M7", 440.748, 245.000]]
