# Written by flow/ktex_top/bumps.tcl from the top's grid; do not edit.
[power]
sources.VDD = [
    ["M9", 22.985, 6.825],
    ["M9", 22.985, 9.825],
    ["M9", 22.985, 12.825],
    ["M9", 22.985, 15.825],
    ["M9", 22.985, 18.825],
    ["M9", 17.429, 6.825],
    ["M9", 17.429, 9.825],
    ["M9", 17.429, 12.825],
    ["M9", 17.429, 15.825],
    ["M9", 17.429, 18.825],
    ["M9", 11.873, 6.825],
    ["M9", 11.873, 9.825],
    ["M9", 11.873, 12.825],
    ["M9", 11.873, 15.825],
    ["M9", 11.873, 18.825],
    ["M9", 22.985, 51.825],
    ["M9", 22.985, 54.825],
    ["M9", 22.985, 57.825],
    ["M9", 22.985, 60.825],
    ["M9", 22.985, 63.825],
    ["M9", 17.429, 51.825],
    ["M9", 17.429, 54.825],
    ["M9", 17.429, 57.825],
    ["M9", 17.429, 60.825],
    ["M9", 17.429, 63.825],
    ["M9", 11.873, 51.825],
    ["M9", 11.873, 54.825],
    ["M9", 11.873, 57.825],
    ["M9", 11.873, 60.825],
    ["M9", 11.873, 63.825],
    ["M9", 22.985, 96.825],
    ["M9", 22.985, 99.825],
    ["M9", 22.985, 102.825],
    ["M9", 22.985, 105.825],
    ["M9", 22.985, 108.825],
    ["M9", 17.429, 96.825],
    ["M9", 17.429, 99.825],
    ["M9", 17.429, 102.825],
    ["M9", 17.429, 105.825],
    ["M9", 17.429, 108.825],
    ["M9", 11.873, 96.825],
    ["M9", 11.873, 99.825],
    ["M9", 11.873, 102.825],
    ["M9", 11.873, 105.825],
    ["M9", 11.873, 108.825],
    ["M9", 22.985, 141.825],
    ["M9", 22.985, 144.825],
    ["M9", 22.985, 147.825],
    ["M9", 22.985, 150.825],
    ["M9", 22.985, 153.825],
    ["M9", 17.429, 141.825],
    ["M9", 17.429, 144.825],
    ["M9", 17.429, 147.825],
    ["M9", 17.429, 150.825],
    ["M9", 17.429, 153.825],
    ["M9", 11.873, 141.825],
    ["M9", 11.873, 144.825],
    ["M9", 11.873, 147.825],
    ["M9", 11.873, 150.825],
    ["M9", 11.873, 153.825],
    ["M9", 22.985, 186.825],
    ["M9", 22.985, 189.825],
    ["M9", 22.985, 192.825],
    ["M9", 22.985, 195.825],
    ["M9", 22.985, 198.825],
    ["M9", 17.429, 186.825],
    ["M9", 17.429, 189.825],
    ["M9", 17.429, 192.825],
    ["M9", 17.429, 195.825],
    ["M9", 17.429, 198.825],
    ["M9", 11.873, 186.825],
    ["M9", 11.873, 189.825],
    ["M9", 11.873, 192.825],
    ["M9", 11.873, 195.825],
    ["M9", 11.873, 198.825],
    ["M9", 72.989, 6.825],
    ["M9", 72.989, 9.825],
    ["M9", 72.989, 12.825],
    ["M9", 72.989, 15.825],
    ["M9", 72.989, 18.825],
    ["M9", 67.433, 6.825],
    ["M9", 67.433, 9.825],
    ["M9", 67.433, 12.825],
    ["M9", 67.433, 15.825],
    ["M9", 67.433, 18.825],
    ["M9", 61.877, 6.825],
    ["M9", 61.877, 9.825],
    ["M9", 61.877, 12.825],
    ["M9", 61.877, 15.825],
    ["M9", 61.877, 18.825],
    ["M9", 72.989, 51.825],
    ["M9", 72.989, 54.825],
    ["M9", 72.989, 57.825],
    ["M9", 72.989, 60.825],
    ["M9", 72.989, 63.825],
    ["M9", 67.433, 51.825],
    ["M9", 67.433, 54.825],
    ["M9", 67.433, 57.825],
    ["M9", 67.433, 60.825],
    ["M9", 67.433, 63.825],
    ["M9", 61.877, 51.825],
    ["M9", 61.877, 54.825],
    ["M9", 61.877, 57.825],
    ["M9", 61.877, 60.825],
    ["M9", 61.877, 63.825],
    ["M9", 72.989, 96.825],
    ["M9", 72.989, 99.825],
    ["M9", 72.989, 102.825],
    ["M9", 72.989, 105.825],
    ["M9", 72.989, 108.825],
    ["M9", 67.433, 96.825],
    ["M9", 67.433, 99.825],
    ["M9", 67.433, 102.825],
    ["M9", 67.433, 105.825],
    ["M9", 67.433, 108.825],
    ["M9", 61.877, 96.825],
    ["M9", 61.877, 99.825],
    ["M9", 61.877, 102.825],
    ["M9", 61.877, 105.825],
    ["M9", 61.877, 108.825],
    ["M9", 72.989, 141.825],
    ["M9", 72.989, 144.825],
    ["M9", 72.989, 147.825],
    ["M9", 72.989, 150.825],
    ["M9", 72.989, 153.825],
    ["M9", 67.433, 141.825],
    ["M9", 67.433, 144.825],
    ["M9", 67.433, 147.825],
    ["M9", 67.433, 150.825],
    ["M9", 67.433, 153.825],
    ["M9", 61.877, 141.825],
    ["M9", 61.877, 144.825],
    ["M9", 61.877, 147.825],
    ["M9", 61.877, 150.825],
    ["M9", 61.877, 153.825],
    ["M9", 72.989, 186.825],
    ["M9", 72.989, 189.825],
    ["M9", 72.989, 192.825],
    ["M9", 72.989, 195.825],
    ["M9", 72.989, 198.825],
    ["M9", 67.433, 186.825],
    ["M9", 67.433, 189.825],
    ["M9", 67.433, 192.825],
    ["M9", 67.433, 195.825],
    ["M9", 67.433, 198.825],
    ["M9", 61.877, 186.825],
    ["M9", 61.877, 189.825],
    ["M9", 61.877, 192.825],
    ["M9", 61.877, 195.825],
    ["M9", 61.877, 198.825],
    ["M9", 122.993, 6.825],
    ["M9", 122.993, 9.825],
    ["M9", 122.993, 12.825],
    ["M9", 122.993, 15.825],
    ["M9", 122.993, 18.825],
    ["M9", 117.437, 6.825],
    ["M9", 117.437, 9.825],
    ["M9", 117.437, 12.825],
    ["M9", 117.437, 15.825],
    ["M9", 117.437, 18.825],
    ["M9", 111.881, 6.825],
    ["M9", 111.881, 9.825],
    ["M9", 111.881, 12.825],
    ["M9", 111.881, 15.825],
    ["M9", 111.881, 18.825],
    ["M9", 122.993, 51.825],
    ["M9", 122.993, 54.825],
    ["M9", 122.993, 57.825],
    ["M9", 122.993, 60.825],
    ["M9", 122.993, 63.825],
    ["M9", 117.437, 51.825],
    ["M9", 117.437, 54.825],
    ["M9", 117.437, 57.825],
    ["M9", 117.437, 60.825],
    ["M9", 117.437, 63.825],
    ["M9", 111.881, 51.825],
    ["M9", 111.881, 54.825],
    ["M9", 111.881, 57.825],
    ["M9", 111.881, 60.825],
    ["M9", 111.881, 63.825],
    ["M9", 122.993, 96.825],
    ["M9", 122.993, 99.825],
    ["M9", 122.993, 102.825],
    ["M9", 122.993, 105.825],
    ["M9", 122.993, 108.825],
    ["M9", 117.437, 96.825],
    ["M9", 117.437, 99.825],
    ["M9", 117.437, 102.825],
    ["M9", 117.437, 105.825],
    ["M9", 117.437, 108.825],
    ["M9", 111.881, 96.825],
    ["M9", 111.881, 99.825],
    ["M9", 111.881, 102.825],
    ["M9", 111.881, 105.825],
    ["M9", 111.881, 108.825],
    ["M9", 122.993, 141.825],
    ["M9", 122.993, 144.825],
    ["M9", 122.993, 147.825],
    ["M9", 122.993, 150.825],
    ["M9", 122.993, 153.825],
    ["M9", 117.437, 141.825],
    ["M9", 117.437, 144.825],
    ["M9", 117.437, 147.825],
    ["M9", 117.437, 150.825],
    ["M9", 117.437, 153.825],
    ["M9", 111.881, 141.825],
    ["M9", 111.881, 144.825],
    ["M9", 111.881, 147.825],
    ["M9", 111.881, 150.825],
    ["M9", 111.881, 153.825],
    ["M9", 122.993, 186.825],
    ["M9", 122.993, 189.825],
    ["M9", 122.993, 192.825],
    ["M9", 122.993, 195.825],
    ["M9", 122.993, 198.825],
    ["M9", 117.437, 186.825],
    ["M9", 117.437, 189.825],
    ["M9", 117.437, 192.825],
    ["M9", 117.437, 195.825],
    ["M9", 117.437, 198.825],
    ["M9", 111.881, 186.825],
    ["M9", 111.881, 189.825],
    ["M9", 111.881, 192.825],
    ["M9", 111.881, 195.825],
    ["M9", 111.881, 198.825],
    ["M9", 172.997, 6.825],
    ["M9", 172.997, 9.825],
    ["M9", 172.997, 12.825],
    ["M9", 172.997, 15.825],
    ["M9", 172.997, 18.825],
    ["M9", 167.441, 6.825],
    ["M9", 167.441, 9.825],
    ["M9", 167.441, 12.825],
    ["M9", 167.441, 15.825],
    ["M9", 167.441, 18.825],
    ["M9", 161.885, 6.825],
    ["M9", 161.885, 9.825],
    ["M9", 161.885, 12.825],
    ["M9", 161.885, 15.825],
    ["M9", 161.885, 18.825],
    ["M9", 172.997, 51.825],
    ["M9", 172.997, 54.825],
    ["M9", 172.997, 57.825],
    ["M9", 172.997, 60.825],
    ["M9", 172.997, 63.825],
    ["M9", 167.441, 51.825],
    ["M9", 167.441, 54.825],
    ["M9", 167.441, 57.825],
    ["M9", 167.441, 60.825],
    ["M9", 167.441, 63.825],
    ["M9", 161.885, 51.825],
    ["M9", 161.885, 54.825],
    ["M9", 161.885, 57.825],
    ["M9", 161.885, 60.825],
    ["M9", 161.885, 63.825],
    ["M9", 172.997, 96.825],
    ["M9", 172.997, 99.825],
    ["M9", 172.997, 102.825],
    ["M9", 172.997, 105.825],
    ["M9", 172.997, 108.825],
    ["M9", 167.441, 96.825],
    ["M9", 167.441, 99.825],
    ["M9", 167.441, 102.825],
    ["M9", 167.441, 105.825],
    ["M9", 167.441, 108.825],
    ["M9", 161.885, 96.825],
    ["M9", 161.885, 99.825],
    ["M9", 161.885, 102.825],
    ["M9", 161.885, 105.825],
    ["M9", 161.885, 108.825],
    ["M9", 172.997, 141.825],
    ["M9", 172.997, 144.825],
    ["M9", 172.997, 147.825],
    ["M9", 172.997, 150.825],
    ["M9", 172.997, 153.825],
    ["M9", 167.441, 141.825],
    ["M9", 167.441, 144.825],
    ["M9", 167.441, 147.825],
    ["M9", 167.441, 150.825],
    ["M9", 167.441, 153.825],
    ["M9", 161.885, 141.825],
    ["M9", 161.885, 144.825],
    ["M9", 161.885, 147.825],
    ["M9", 161.885, 150.825],
    ["M9", 161.885, 153.825],
    ["M9", 172.997, 186.825],
    ["M9", 172.997, 189.825],
    ["M9", 172.997, 192.825],
    ["M9", 172.997, 195.825],
    ["M9", 172.997, 198.825],
    ["M9", 167.441, 186.825],
    ["M9", 167.441, 189.825],
    ["M9", 167.441, 192.825],
    ["M9", 167.441, 195.825],
    ["M9", 167.441, 198.825],
    ["M9", 161.885, 186.825],
    ["M9", 161.885, 189.825],
    ["M9", 161.885, 192.825],
    ["M9", 161.885, 195.825],
    ["M9", 161.885, 198.825],
    ["M9", 223.001, 6.825],
    ["M9", 223.001, 9.825],
    ["M9", 223.001, 12.825],
    ["M9", 223.001, 15.825],
    ["M9", 223.001, 18.825],
    ["M9", 217.445, 6.825],
    ["M9", 217.445, 9.825],
    ["M9", 217.445, 12.825],
    ["M9", 217.445, 15.825],
    ["M9", 217.445, 18.825],
    ["M9", 211.889, 6.825],
    ["M9", 211.889, 9.825],
    ["M9", 211.889, 12.825],
    ["M9", 211.889, 15.825],
    ["M9", 211.889, 18.825],
    ["M9", 223.001, 51.825],
    ["M9", 223.001, 54.825],
    ["M9", 223.001, 57.825],
    ["M9", 223.001, 60.825],
    ["M9", 223.001, 63.825],
    ["M9", 217.445, 51.825],
    ["M9", 217.445, 54.825],
    ["M9", 217.445, 57.825],
    ["M9", 217.445, 60.825],
    ["M9", 217.445, 63.825],
    ["M9", 211.889, 51.825],
    ["M9", 211.889, 54.825],
    ["M9", 211.889, 57.825],
    ["M9", 211.889, 60.825],
    ["M9", 211.889, 63.825],
    ["M9", 223.001, 96.825],
    ["M9", 223.001, 99.825],
    ["M9", 223.001, 102.825],
    ["M9", 223.001, 105.825],
    ["M9", 223.001, 108.825],
    ["M9", 217.445, 96.825],
    ["M9", 217.445, 99.825],
    ["M9", 217.445, 102.825],
    ["M9", 217.445, 105.825],
    ["M9", 217.445, 108.825],
    ["M9", 211.889, 96.825],
    ["M9", 211.889, 99.825],
    ["M9", 211.889, 102.825],
    ["M9", 211.889, 105.825],
    ["M9", 211.889, 108.825],
    ["M9", 223.001, 141.825],
    ["M9", 223.001, 144.825],
    ["M9", 223.001, 147.825],
    ["M9", 223.001, 150.825],
    ["M9", 223.001, 153.825],
    ["M9", 217.445, 141.825],
    ["M9", 217.445, 144.825],
    ["M9", 217.445, 147.825],
    ["M9", 217.445, 150.825],
    ["M9", 217.445, 153.825],
    ["M9", 211.889, 141.825],
    ["M9", 211.889, 144.825],
    ["M9", 211.889, 147.825],
    ["M9", 211.889, 150.825],
    ["M9", 211.889, 153.825],
    ["M9", 223.001, 186.825],
    ["M9", 223.001, 189.825],
    ["M9", 223.001, 192.825],
    ["M9", 223.001, 195.825],
    ["M9", 223.001, 198.825],
    ["M9", 217.445, 186.825],
    ["M9", 217.445, 189.825],
    ["M9", 217.445, 192.825],
    ["M9", 217.445, 195.825],
    ["M9", 217.445, 198.825],
    ["M9", 211.889, 186.825],
    ["M9", 211.889, 189.825],
    ["M9", 211.889, 192.825],
    ["M9", 211.889, 195.825],
    ["M9", 211.889, 198.825],
    ["M9", 273.005, 6.825],
    ["M9", 273.005, 9.825],
    ["M9", 273.005, 12.825],
    ["M9", 273.005, 15.825],
    ["M9", 273.005, 18.825],
    ["M9", 267.449, 6.825],
    ["M9", 267.449, 9.825],
    ["M9", 267.449, 12.825],
    ["M9", 267.449, 15.825],
    ["M9", 267.449, 18.825],
    ["M9", 261.893, 6.825],
    ["M9", 261.893, 9.825],
    ["M9", 261.893, 12.825],
    ["M9", 261.893, 15.825],
    ["M9", 261.893, 18.825],
    ["M9", 273.005, 51.825],
    ["M9", 273.005, 54.825],
    ["M9", 273.005, 57.825],
    ["M9", 273.005, 60.825],
    ["M9", 273.005, 63.825],
    ["M9", 267.449, 51.825],
    ["M9", 267.449, 54.825],
    ["M9", 267.449, 57.825],
    ["M9", 267.449, 60.825],
    ["M9", 267.449, 63.825],
    ["M9", 261.893, 51.825],
    ["M9", 261.893, 54.825],
    ["M9", 261.893, 57.825],
    ["M9", 261.893, 60.825],
    ["M9", 261.893, 63.825],
    ["M9", 273.005, 96.825],
    ["M9", 273.005, 99.825],
    ["M9", 273.005, 102.825],
    ["M9", 273.005, 105.825],
    ["M9", 273.005, 108.825],
    ["M9", 267.449, 96.825],
    ["M9", 267.449, 99.825],
    ["M9", 267.449, 102.825],
    ["M9", 267.449, 105.825],
    ["M9", 267.449, 108.825],
    ["M9", 261.893, 96.825],
    ["M9", 261.893, 99.825],
    ["M9", 261.893, 102.825],
    ["M9", 261.893, 105.825],
    ["M9", 261.893, 108.825],
    ["M9", 273.005, 141.825],
    ["M9", 273.005, 144.825],
    ["M9", 273.005, 147.825],
    ["M9", 273.005, 150.825],
    ["M9", 273.005, 153.825],
    ["M9", 267.449, 141.825],
    ["M9", 267.449, 144.825],
    ["M9", 267.449, 147.825],
    ["M9", 267.449, 150.825],
    ["M9", 267.449, 153.825],
    ["M9", 261.893, 141.825],
    ["M9", 261.893, 144.825],
    ["M9", 261.893, 147.825],
    ["M9", 261.893, 150.825],
    ["M9", 261.893, 153.825],
    ["M9", 273.005, 186.825],
    ["M9", 273.005, 189.825],
    ["M9", 273.005, 192.825],
    ["M9", 273.005, 195.825],
    ["M9", 273.005, 198.825],
    ["M9", 267.449, 186.825],
    ["M9", 267.449, 189.825],
    ["M9", 267.449, 192.825],
    ["M9", 267.449, 195.825],
    ["M9", 267.449, 198.825],
    ["M9", 261.893, 186.825],
    ["M9", 261.893, 189.825],
    ["M9", 261.893, 192.825],
    ["M9", 261.893, 195.825],
    ["M9", 261.893, 198.825],
    ["M9", 323.009, 6.825],
    ["M9", 323.009, 9.825],
    ["M9", 323.009, 12.825],
    ["M9", 323.009, 15.825],
    ["M9", 323.009, 18.825],
    ["M9", 317.453, 6.825],
    ["M9", 317.453, 9.825],
    ["M9", 317.453, 12.825],
    ["M9", 317.453, 15.825],
    ["M9", 317.453, 18.825],
    ["M9", 311.897, 6.825],
    ["M9", 311.897, 9.825],
    ["M9", 311.897, 12.825],
    ["M9", 311.897, 15.825],
    ["M9", 311.897, 18.825],
    ["M9", 323.009, 51.825],
    ["M9", 323.009, 54.825],
    ["M9", 323.009, 57.825],
    ["M9", 323.009, 60.825],
    ["M9", 323.009, 63.825],
    ["M9", 317.453, 51.825],
    ["M9", 317.453, 54.825],
    ["M9", 317.453, 57.825],
    ["M9", 317.453, 60.825],
    ["M9", 317.453, 63.825],
    ["M9", 311.897, 51.825],
    ["M9", 311.897, 54.825],
    ["M9", 311.897, 57.825],
    ["M9", 311.897, 60.825],
    ["M9", 311.897, 63.825],
    ["M9", 323.009, 96.825],
    ["M9", 323.009, 99.825],
    ["M9", 323.009, 102.825],
    ["M9", 323.009, 105.825],
    ["M9", 323.009, 108.825],
    ["M9", 317.453, 96.825],
    ["M9", 317.453, 99.825],
    ["M9", 317.453, 102.825],
    ["M9", 317.453, 105.825],
    ["M9", 317.453, 108.825],
    ["M9", 311.897, 96.825],
    ["M9", 311.897, 99.825],
    ["M9", 311.897, 102.825],
    ["M9", 311.897, 105.825],
    ["M9", 311.897, 108.825],
    ["M9", 323.009, 141.825],
    ["M9", 323.009, 144.825],
    ["M9", 323.009, 147.825],
    ["M9", 323.009, 150.825],
    ["M9", 323.009, 153.825],
    ["M9", 317.453, 141.825],
    ["M9", 317.453, 144.825],
    ["M9", 317.453, 147.825],
    ["M9", 317.453, 150.825],
    ["M9", 317.453, 153.825],
    ["M9", 311.897, 141.825],
    ["M9", 311.897, 144.825],
    ["M9", 311.897, 147.825],
    ["M9", 311.897, 150.825],
    ["M9", 311.897, 153.825],
    ["M9", 323.009, 186.825],
    ["M9", 323.009, 189.825],
    ["M9", 323.009, 192.825],
    ["M9", 323.009, 195.825],
    ["M9", 323.009, 198.825],
    ["M9", 317.453, 186.825],
    ["M9", 317.453, 189.825],
    ["M9", 317.453, 192.825],
    ["M9", 317.453, 195.825],
    ["M9", 317.453, 198.825],
    ["M9", 311.897, 186.825],
    ["M9", 311.897, 189.825],
    ["M9", 311.897, 192.825],
    ["M9", 311.897, 195.825],
    ["M9", 311.897, 198.825],
]
sources.VSS = [
    ["M9", 47.987, 29.325],
    ["M9", 47.987, 32.325],
    ["M9", 47.987, 35.325],
    ["M9", 47.987, 38.325],
    ["M9", 47.987, 41.325],
    ["M9", 42.431, 29.325],
    ["M9", 42.431, 32.325],
    ["M9", 42.431, 35.325],
    ["M9", 42.431, 38.325],
    ["M9", 42.431, 41.325],
    ["M9", 36.875, 29.325],
    ["M9", 36.875, 32.325],
    ["M9", 36.875, 35.325],
    ["M9", 36.875, 38.325],
    ["M9", 36.875, 41.325],
    ["M9", 47.987, 74.325],
    ["M9", 47.987, 77.325],
    ["M9", 47.987, 80.325],
    ["M9", 47.987, 83.325],
    ["M9", 47.987, 86.325],
    ["M9", 42.431, 74.325],
    ["M9", 42.431, 77.325],
    ["M9", 42.431, 80.325],
    ["M9", 42.431, 83.325],
    ["M9", 42.431, 86.325],
    ["M9", 36.875, 74.325],
    ["M9", 36.875, 77.325],
    ["M9", 36.875, 80.325],
    ["M9", 36.875, 83.325],
    ["M9", 36.875, 86.325],
    ["M9", 47.987, 119.325],
    ["M9", 47.987, 122.325],
    ["M9", 47.987, 125.325],
    ["M9", 47.987, 128.325],
    ["M9", 47.987, 131.325],
    ["M9", 42.431, 119.325],
    ["M9", 42.431, 122.325],
    ["M9", 42.431, 125.325],
    ["M9", 42.431, 128.325],
    ["M9", 42.431, 131.325],
    ["M9", 36.875, 119.325],
    ["M9", 36.875, 122.325],
    ["M9", 36.875, 125.325],
    ["M9", 36.875, 128.325],
    ["M9", 36.875, 131.325],
    ["M9", 47.987, 164.325],
    ["M9", 47.987, 167.325],
    ["M9", 47.987, 170.325],
    ["M9", 47.987, 173.325],
    ["M9", 47.987, 176.325],
    ["M9", 42.431, 164.325],
    ["M9", 42.431, 167.325],
    ["M9", 42.431, 170.325],
    ["M9", 42.431, 173.325],
    ["M9", 42.431, 176.325],
    ["M9", 36.875, 164.325],
    ["M9", 36.875, 167.325],
    ["M9", 36.875, 170.325],
    ["M9", 36.875, 173.325],
    ["M9", 36.875, 176.325],
    ["M9", 47.987, 209.325],
    ["M9", 47.987, 212.325],
    ["M9", 47.987, 215.325],
    ["M9", 47.987, 218.325],
    ["M9", 47.987, 221.325],
    ["M9", 42.431, 209.325],
    ["M9", 42.431, 212.325],
    ["M9", 42.431, 215.325],
    ["M9", 42.431, 218.325],
    ["M9", 42.431, 221.325],
    ["M9", 36.875, 209.325],
    ["M9", 36.875, 212.325],
    ["M9", 36.875, 215.325],
    ["M9", 36.875, 218.325],
    ["M9", 36.875, 221.325],
    ["M9", 97.991, 29.325],
    ["M9", 97.991, 32.325],
    ["M9", 97.991, 35.325],
    ["M9", 97.991, 38.325],
    ["M9", 97.991, 41.325],
    ["M9", 92.435, 29.325],
    ["M9", 92.435, 32.325],
    ["M9", 92.435, 35.325],
    ["M9", 92.435, 38.325],
    ["M9", 92.435, 41.325],
    ["M9", 86.879, 29.325],
    ["M9", 86.879, 32.325],
    ["M9", 86.879, 35.325],
    ["M9", 86.879, 38.325],
    ["M9", 86.879, 41.325],
    ["M9", 97.991, 74.325],
    ["M9", 97.991, 77.325],
    ["M9", 97.991, 80.325],
    ["M9", 97.991, 83.325],
    ["M9", 97.991, 86.325],
    ["M9", 92.435, 74.325],
    ["M9", 92.435, 77.325],
    ["M9", 92.435, 80.325],
    ["M9", 92.435, 83.325],
    ["M9", 92.435, 86.325],
    ["M9", 86.879, 74.325],
    ["M9", 86.879, 77.325],
    ["M9", 86.879, 80.325],
    ["M9", 86.879, 83.325],
    ["M9", 86.879, 86.325],
    ["M9", 97.991, 119.325],
    ["M9", 97.991, 122.325],
    ["M9", 97.991, 125.325],
    ["M9", 97.991, 128.325],
    ["M9", 97.991, 131.325],
    ["M9", 92.435, 119.325],
    ["M9", 92.435, 122.325],
    ["M9", 92.435, 125.325],
    ["M9", 92.435, 128.325],
    ["M9", 92.435, 131.325],
    ["M9", 86.879, 119.325],
    ["M9", 86.879, 122.325],
    ["M9", 86.879, 125.325],
    ["M9", 86.879, 128.325],
    ["M9", 86.879, 131.325],
    ["M9", 97.991, 164.325],
    ["M9", 97.991, 167.325],
    ["M9", 97.991, 170.325],
    ["M9", 97.991, 173.325],
    ["M9", 97.991, 176.325],
    ["M9", 92.435, 164.325],
    ["M9", 92.435, 167.325],
    ["M9", 92.435, 170.325],
    ["M9", 92.435, 173.325],
    ["M9", 92.435, 176.325],
    ["M9", 86.879, 164.325],
    ["M9", 86.879, 167.325],
    ["M9", 86.879, 170.325],
    ["M9", 86.879, 173.325],
    ["M9", 86.879, 176.325],
    ["M9", 97.991, 209.325],
    ["M9", 97.991, 212.325],
    ["M9", 97.991, 215.325],
    ["M9", 97.991, 218.325],
    ["M9", 97.991, 221.325],
    ["M9", 92.435, 209.325],
    ["M9", 92.435, 212.325],
    ["M9", 92.435, 215.325],
    ["M9", 92.435, 218.325],
    ["M9", 92.435, 221.325],
    ["M9", 86.879, 209.325],
    ["M9", 86.879, 212.325],
    ["M9", 86.879, 215.325],
    ["M9", 86.879, 218.325],
    ["M9", 86.879, 221.325],
    ["M9", 147.995, 29.325],
    ["M9", 147.995, 32.325],
    ["M9", 147.995, 35.325],
    ["M9", 147.995, 38.325],
    ["M9", 147.995, 41.325],
    ["M9", 142.439, 29.325],
    ["M9", 142.439, 32.325],
    ["M9", 142.439, 35.325],
    ["M9", 142.439, 38.325],
    ["M9", 142.439, 41.325],
    ["M9", 136.883, 29.325],
    ["M9", 136.883, 32.325],
    ["M9", 136.883, 35.325],
    ["M9", 136.883, 38.325],
    ["M9", 136.883, 41.325],
    ["M9", 147.995, 74.325],
    ["M9", 147.995, 77.325],
    ["M9", 147.995, 80.325],
    ["M9", 147.995, 83.325],
    ["M9", 147.995, 86.325],
    ["M9", 142.439, 74.325],
    ["M9", 142.439, 77.325],
    ["M9", 142.439, 80.325],
    ["M9", 142.439, 83.325],
    ["M9", 142.439, 86.325],
    ["M9", 136.883, 74.325],
    ["M9", 136.883, 77.325],
    ["M9", 136.883, 80.325],
    ["M9", 136.883, 83.325],
    ["M9", 136.883, 86.325],
    ["M9", 147.995, 119.325],
    ["M9", 147.995, 122.325],
    ["M9", 147.995, 125.325],
    ["M9", 147.995, 128.325],
    ["M9", 147.995, 131.325],
    ["M9", 142.439, 119.325],
    ["M9", 142.439, 122.325],
    ["M9", 142.439, 125.325],
    ["M9", 142.439, 128.325],
    ["M9", 142.439, 131.325],
    ["M9", 136.883, 119.325],
    ["M9", 136.883, 122.325],
    ["M9", 136.883, 125.325],
    ["M9", 136.883, 128.325],
    ["M9", 136.883, 131.325],
    ["M9", 147.995, 164.325],
    ["M9", 147.995, 167.325],
    ["M9", 147.995, 170.325],
    ["M9", 147.995, 173.325],
    ["M9", 147.995, 176.325],
    ["M9", 142.439, 164.325],
    ["M9", 142.439, 167.325],
    ["M9", 142.439, 170.325],
    ["M9", 142.439, 173.325],
    ["M9", 142.439, 176.325],
    ["M9", 136.883, 164.325],
    ["M9", 136.883, 167.325],
    ["M9", 136.883, 170.325],
    ["M9", 136.883, 173.325],
    ["M9", 136.883, 176.325],
    ["M9", 147.995, 209.325],
    ["M9", 147.995, 212.325],
    ["M9", 147.995, 215.325],
    ["M9", 147.995, 218.325],
    ["M9", 147.995, 221.325],
    ["M9", 142.439, 209.325],
    ["M9", 142.439, 212.325],
    ["M9", 142.439, 215.325],
    ["M9", 142.439, 218.325],
    ["M9", 142.439, 221.325],
    ["M9", 136.883, 209.325],
    ["M9", 136.883, 212.325],
    ["M9", 136.883, 215.325],
    ["M9", 136.883, 218.325],
    ["M9", 136.883, 221.325],
    ["M9", 197.999, 29.325],
    ["M9", 197.999, 32.325],
    ["M9", 197.999, 35.325],
    ["M9", 197.999, 38.325],
    ["M9", 197.999, 41.325],
    ["M9", 192.443, 29.325],
    ["M9", 192.443, 32.325],
    ["M9", 192.443, 35.325],
    ["M9", 192.443, 38.325],
    ["M9", 192.443, 41.325],
    ["M9", 186.887, 29.325],
    ["M9", 186.887, 32.325],
    ["M9", 186.887, 35.325],
    ["M9", 186.887, 38.325],
    ["M9", 186.887, 41.325],
    ["M9", 197.999, 74.325],
    ["M9", 197.999, 77.325],
    ["M9", 197.999, 80.325],
    ["M9", 197.999, 83.325],
    ["M9", 197.999, 86.325],
    ["M9", 192.443, 74.325],
    ["M9", 192.443, 77.325],
    ["M9", 192.443, 80.325],
    ["M9", 192.443, 83.325],
    ["M9", 192.443, 86.325],
    ["M9", 186.887, 74.325],
    ["M9", 186.887, 77.325],
    ["M9", 186.887, 80.325],
    ["M9", 186.887, 83.325],
    ["M9", 186.887, 86.325],
    ["M9", 197.999, 119.325],
    ["M9", 197.999, 122.325],
    ["M9", 197.999, 125.325],
    ["M9", 197.999, 128.325],
    ["M9", 197.999, 131.325],
    ["M9", 192.443, 119.325],
    ["M9", 192.443, 122.325],
    ["M9", 192.443, 125.325],
    ["M9", 192.443, 128.325],
    ["M9", 192.443, 131.325],
    ["M9", 186.887, 119.325],
    ["M9", 186.887, 122.325],
    ["M9", 186.887, 125.325],
    ["M9", 186.887, 128.325],
    ["M9", 186.887, 131.325],
    ["M9", 197.999, 164.325],
    ["M9", 197.999, 167.325],
    ["M9", 197.999, 170.325],
    ["M9", 197.999, 173.325],
    ["M9", 197.999, 176.325],
    ["M9", 192.443, 164.325],
    ["M9", 192.443, 167.325],
    ["M9", 192.443, 170.325],
    ["M9", 192.443, 173.325],
    ["M9", 192.443, 176.325],
    ["M9", 186.887, 164.325],
    ["M9", 186.887, 167.325],
    ["M9", 186.887, 170.325],
    ["M9", 186.887, 173.325],
    ["M9", 186.887, 176.325],
    ["M9", 197.999, 209.325],
    ["M9", 197.999, 212.325],
    ["M9", 197.999, 215.325],
    ["M9", 197.999, 218.325],
    ["M9", 197.999, 221.325],
    ["M9", 192.443, 209.325],
    ["M9", 192.443, 212.325],
    ["M9", 192.443, 215.325],
    ["M9", 192.443, 218.325],
    ["M9", 192.443, 221.325],
    ["M9", 186.887, 209.325],
    ["M9", 186.887, 212.325],
    ["M9", 186.887, 215.325],
    ["M9", 186.887, 218.325],
    ["M9", 186.887, 221.325],
    ["M9", 248.003, 29.325],
    ["M9", 248.003, 32.325],
    ["M9", 248.003, 35.325],
    ["M9", 248.003, 38.325],
    ["M9", 248.003, 41.325],
    ["M9", 242.447, 29.325],
    ["M9", 242.447, 32.325],
    ["M9", 242.447, 35.325],
    ["M9", 242.447, 38.325],
    ["M9", 242.447, 41.325],
    ["M9", 236.891, 29.325],
    ["M9", 236.891, 32.325],
    ["M9", 236.891, 35.325],
    ["M9", 236.891, 38.325],
    ["M9", 236.891, 41.325],
    ["M9", 248.003, 74.325],
    ["M9", 248.003, 77.325],
    ["M9", 248.003, 80.325],
    ["M9", 248.003, 83.325],
    ["M9", 248.003, 86.325],
    ["M9", 242.447, 74.325],
    ["M9", 242.447, 77.325],
    ["M9", 242.447, 80.325],
    ["M9", 242.447, 83.325],
    ["M9", 242.447, 86.325],
    ["M9", 236.891, 74.325],
    ["M9", 236.891, 77.325],
    ["M9", 236.891, 80.325],
    ["M9", 236.891, 83.325],
    ["M9", 236.891, 86.325],
    ["M9", 248.003, 119.325],
    ["M9", 248.003, 122.325],
    ["M9", 248.003, 125.325],
    ["M9", 248.003, 128.325],
    ["M9", 248.003, 131.325],
    ["M9", 242.447, 119.325],
    ["M9", 242.447, 122.325],
    ["M9", 242.447, 125.325],
    ["M9", 242.447, 128.325],
    ["M9", 242.447, 131.325],
    ["M9", 236.891, 119.325],
    ["M9", 236.891, 122.325],
    ["M9", 236.891, 125.325],
    ["M9", 236.891, 128.325],
    ["M9", 236.891, 131.325],
    ["M9", 248.003, 164.325],
    ["M9", 248.003, 167.325],
    ["M9", 248.003, 170.325],
    ["M9", 248.003, 173.325],
    ["M9", 248.003, 176.325],
    ["M9", 242.447, 164.325],
    ["M9", 242.447, 167.325],
    ["M9", 242.447, 170.325],
    ["M9", 242.447, 173.325],
    ["M9", 242.447, 176.325],
    ["M9", 236.891, 164.325],
    ["M9", 236.891, 167.325],
    ["M9", 236.891, 170.325],
    ["M9", 236.891, 173.325],
    ["M9", 236.891, 176.325],
    ["M9", 248.003, 209.325],
    ["M9", 248.003, 212.325],
    ["M9", 248.003, 215.325],
    ["M9", 248.003, 218.325],
    ["M9", 248.003, 221.325],
    ["M9", 242.447, 209.325],
    ["M9", 242.447, 212.325],
    ["M9", 242.447, 215.325],
    ["M9", 242.447, 218.325],
    ["M9", 242.447, 221.325],
    ["M9", 236.891, 209.325],
    ["M9", 236.891, 212.325],
    ["M9", 236.891, 215.325],
    ["M9", 236.891, 218.325],
    ["M9", 236.891, 221.325],
    ["M9", 298.007, 29.325],
    ["M9", 298.007, 32.325],
    ["M9", 298.007, 35.325],
    ["M9", 298.007, 38.325],
    ["M9", 298.007, 41.325],
    ["M9", 292.451, 29.325],
    ["M9", 292.451, 32.325],
    ["M9", 292.451, 35.325],
    ["M9", 292.451, 38.325],
    ["M9", 292.451, 41.325],
    ["M9", 286.895, 29.325],
    ["M9", 286.895, 32.325],
    ["M9", 286.895, 35.325],
    ["M9", 286.895, 38.325],
    ["M9", 286.895, 41.325],
    ["M9", 298.007, 74.325],
    ["M9", 298.007, 77.325],
    ["M9", 298.007, 80.325],
    ["M9", 298.007, 83.325],
    ["M9", 298.007, 86.325],
    ["M9", 292.451, 74.325],
    ["M9", 292.451, 77.325],
    ["M9", 292.451, 80.325],
    ["M9", 292.451, 83.325],
    ["M9", 292.451, 86.325],
    ["M9", 286.895, 74.325],
    ["M9", 286.895, 77.325],
    ["M9", 286.895, 80.325],
    ["M9", 286.895, 83.325],
    ["M9", 286.895, 86.325],
    ["M9", 298.007, 119.325],
    ["M9", 298.007, 122.325],
    ["M9", 298.007, 125.325],
    ["M9", 298.007, 128.325],
    ["M9", 298.007, 131.325],
    ["M9", 292.451, 119.325],
    ["M9", 292.451, 122.325],
    ["M9", 292.451, 125.325],
    ["M9", 292.451, 128.325],
    ["M9", 292.451, 131.325],
    ["M9", 286.895, 119.325],
    ["M9", 286.895, 122.325],
    ["M9", 286.895, 125.325],
    ["M9", 286.895, 128.325],
    ["M9", 286.895, 131.325],
    ["M9", 298.007, 164.325],
    ["M9", 298.007, 167.325],
    ["M9", 298.007, 170.325],
    ["M9", 298.007, 173.325],
    ["M9", 298.007, 176.325],
    ["M9", 292.451, 164.325],
    ["M9", 292.451, 167.325],
    ["M9", 292.451, 170.325],
    ["M9", 292.451, 173.325],
    ["M9", 292.451, 176.325],
    ["M9", 286.895, 164.325],
    ["M9", 286.895, 167.325],
    ["M9", 286.895, 170.325],
    ["M9", 286.895, 173.325],
    ["M9", 286.895, 176.325],
    ["M9", 298.007, 209.325],
    ["M9", 298.007, 212.325],
    ["M9", 298.007, 215.325],
    ["M9", 298.007, 218.325],
    ["M9", 298.007, 221.325],
    ["M9", 292.451, 209.325],
    ["M9", 292.451, 212.325],
    ["M9", 292.451, 215.325],
    ["M9", 292.451, 218.325],
    ["M9", 292.451, 221.325],
    ["M9", 286.895, 209.325],
    ["M9", 286.895, 212.325],
    ["M9", 286.895, 215.325],
    ["M9", 286.895, 218.325],
    ["M9", 286.895, 221.325],
    ["M9", 348.011, 29.325],
    ["M9", 348.011, 32.325],
    ["M9", 348.011, 35.325],
    ["M9", 348.011, 38.325],
    ["M9", 348.011, 41.325],
    ["M9", 342.455, 29.325],
    ["M9", 342.455, 32.325],
    ["M9", 342.455, 35.325],
    ["M9", 342.455, 38.325],
    ["M9", 342.455, 41.325],
    ["M9", 336.899, 29.325],
    ["M9", 336.899, 32.325],
    ["M9", 336.899, 35.325],
    ["M9", 336.899, 38.325],
    ["M9", 336.899, 41.325],
    ["M9", 348.011, 74.325],
    ["M9", 348.011, 77.325],
    ["M9", 348.011, 80.325],
    ["M9", 348.011, 83.325],
    ["M9", 348.011, 86.325],
    ["M9", 342.455, 74.325],
    ["M9", 342.455, 77.325],
    ["M9", 342.455, 80.325],
    ["M9", 342.455, 83.325],
    ["M9", 342.455, 86.325],
    ["M9", 336.899, 74.325],
    ["M9", 336.899, 77.325],
    ["M9", 336.899, 80.325],
    ["M9", 336.899, 83.325],
    ["M9", 336.899, 86.325],
    ["M9", 348.011, 119.325],
    ["M9", 348.011, 122.325],
    ["M9", 348.011, 125.325],
    ["M9", 348.011, 128.325],
    ["M9", 348.011, 131.325],
    ["M9", 342.455, 119.325],
    ["M9", 342.455, 122.325],
    ["M9", 342.455, 125.325],
    ["M9", 342.455, 128.325],
    ["M9", 342.455, 131.325],
    ["M9", 336.899, 119.325],
    ["M9", 336.899, 122.325],
    ["M9", 336.899, 125.325],
    ["M9", 336.899, 128.325],
    ["M9", 336.899, 131.325],
    ["M9", 348.011, 164.325],
    ["M9", 348.011, 167.325],
    ["M9", 348.011, 170.325],
    ["M9", 348.011, 173.325],
    ["M9", 348.011, 176.325],
    ["M9", 342.455, 164.325],
    ["M9", 342.455, 167.325],
    ["M9", 342.455, 170.325],
    ["M9", 342.455, 173.325],
    ["M9", 342.455, 176.325],
    ["M9", 336.899, 164.325],
    ["M9", 336.899, 167.325],
    ["M9", 336.899, 170.325],
    ["M9", 336.899, 173.325],
    ["M9", 336.899, 176.325],
    ["M9", 348.011, 209.325],
    ["M9", 348.011, 212.325],
    ["M9", 348.011, 215.325],
    ["M9", 348.011, 218.325],
    ["M9", 348.011, 221.325],
    ["M9", 342.455, 209.325],
    ["M9", 342.455, 212.325],
    ["M9", 342.455, 215.325],
    ["M9", 342.455, 218.325],
    ["M9", 342.455, 221.325],
    ["M9", 336.899, 209.325],
    ["M9", 336.899, 212.325],
    ["M9", 336.899, 215.325],
    ["M9", 336.899, 218.325],
    ["M9", 336.899, 221.325],
]
